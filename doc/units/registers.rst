Registers
---------

The registers are 32-bit words on the AHB-Lite port, at ``haddr`` offsets within the block's 4 KB
window. Only word transfers to the addresses below are accepted. Any other size, an address with
``haddr[1:0]`` not zero, or an address from ``0x038`` upwards gets the two-cycle ERROR response and
changes nothing. Reads and writes complete with no wait state. Reserved bits read as 0 and ignore
writes, and writes to read-only registers are ignored with an OKAY response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4955_5452``
     - block identifier, "IUTR" in ASCII
   * - ``0x004``
     - ``CTRL``
     - RW
     - ``0x0000_0001``
     - tunnel enable, gate force-on bits and the far zone's distance
   * - ``0x008``
     - ``REPLAY_TIMEOUT``
     - RW
     - ``0x0000_1000``
     - ``[15:0]`` replay and RESYNC repeat timeout in core cycles (4,096). It must exceed the
       round trip to the far zone in core cycles, which is at least 1,730 for a far zone one hop
       away, plus the SerDes and channel latency of both directions (:doc:`plan`, Budgets).
   * - ``0x00C``
     - ``DRR_QUANTUM``
     - RW
     - ``0x0000_0086``
     - ``[7:0]`` words added to a backlogged tunnel's deficit in the mux each round (134)
   * - ``0x010``
     - ``STATUS``
     - RO
     - ``0x0000_0000``
     - tunnel and link state
   * - ``0x014``
     - ``IRQ_STATUS``
     - W1C
     - ``0x0000_0000``
     - interrupt causes, cleared by writing 1
   * - ``0x018``
     - ``IRQ_ENABLE``
     - RW
     - ``0x0000_0000``
     - interrupt enables, same bit order as ``IRQ_STATUS``
   * - ``0x01C``
     - ``TX_FRAMES``
     - RC
     - ``0x0000_0000``
     - frames written to the transmit FIFO, tunnel and through frames alike
   * - ``0x020``
     - ``RX_FRAMES``
     - RC
     - ``0x0000_0000``
     - frames counted by the receiver's ``frame_received`` event
   * - ``0x024``
     - ``CRC_ERRORS``
     - RC
     - ``0x0000_0000``
     - received frames dropped as bad (CRC, length or framing)
   * - ``0x028``
     - ``REPLAYS``
     - RC
     - ``0x0000_0000``
     - go-back-N replays started, all four tunnels
   * - ``0x02C``
     - ``THRU_TRUNCATED``
     - RC
     - ``0x0000_0000``
     - through frames ended early by the block, either direction
   * - ``0x030``
     - ``CONTEXT_OVERFLOW``
     - RC
     - ``0x0000_0000``
     - tokens refused because no endpoint context was free, all four ports
   * - ``0x034``
     - ``SLOT_AGE``
     - RW
     - ``0x0000_00FF``
     - ``[7:0]`` ticks of 65,536 ``utmi_clk`` cycles (1.09 ms) that a filled prefetch slot of 1 to
       3 waits unread before an IN token for another endpoint may free it, 0 for never (255, about
       278 ms). Write it only while ``ENABLE`` is 0, because each bit reaches the proxies on its
       own

RC marks the six counters. They count modulo 2\ :sup:`32`, a write of any value clears them, and a
read leaves them unchanged.

Fields
~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Description
   * - ``CTRL``
     - [0]
     - ``ENABLE``
     - 1 lets the tunnels run the link protocol. Clearing it stops all four, and setting it
       again starts a resynchronization of each.
   * -
     - [13:8]
     - ``FORCE_ON``
     - holds a regional gate open (bits 8 to 11 for tunnels 0 to 3, bit 12 for the link unit, bit
       13 for the registers and the through path)
   * -
     - [19:16]
     - ``FAR_HOP``
     - zones between this block and the far zone, sent as the hop count of every frame that the
       tunnels send (0 when the far zone is at the other end of our own link, 1 when it is two
       hops away). The far zone must be set to the same distance. The tunnels use it from the core
       copy of ``CTRL``, and a frame already on its way keeps the value it was sent with.
   * - ``STATUS``
     - [3:0]
     - ``TUNNEL_UP``
     - tunnel N has finished its resynchronization and is up. The bit keeps its value while
       ``ENABLE`` is 0 and clears when ``ENABLE`` rises.
   * -
     - [8]
     - ``LINK_LOCKED``
     - ``pcs_rx_locked`` after synchronization to ``hclk``
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - [0]
     - ``LINK_CHANGE``
     - ``LINK_LOCKED`` changed
   * -
     - [1]
     - ``TUNNEL_CHANGE``
     - a ``TUNNEL_UP`` bit changed
   * -
     - [2]
     - ``CRC_ERROR``
     - ``CRC_ERRORS`` counted a frame
   * -
     - [3]
     - ``THRU_TRUNCATED``
     - ``THRU_TRUNCATED`` counted a frame
   * -
     - [4]
     - ``REPLAY``
     - ``REPLAYS`` counted a replay
   * -
     - [5]
     - ``CONTEXT_OVERFLOW``
     - ``CONTEXT_OVERFLOW`` counted a refused token

``ahb_irq`` is 1 one ``hclk`` cycle after a bit is 1 in both ``IRQ_STATUS`` and ``IRQ_ENABLE``,
and falls one cycle after the last such bit is cleared or disabled.

``LINK_CHANGE`` and ``TUNNEL_CHANGE`` compare the status with a copy that ``hreset_n`` sets to 0,
so the first values after ``hreset_n`` count as changes. A locked link sets ``LINK_CHANGE``, and a
tunnel that is up sets ``TUNNEL_CHANGE``, on the third ``hclk`` edge after the release.

Timing of the core-side registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``REPLAY_TIMEOUT`` and ``DRR_QUANTUM`` are read back at once from ``hclk``, but the core
uses a copy, and the three are copied together. ``SLOT_AGE`` is not copied. Each of its bits
reaches the proxies through a two-stage synchronizer on ``utmi_clk``, which is why it may be
written only while ``ENABLE`` is 0. The bounds below follow from the synchronizers (four stages
for the copy and for events, two for status and ``SLOT_AGE``), with one extra period for the first
stage to resolve, and from the periods of ``core_clk`` (8.695 ns), ``utmi_clk`` (16.667 ns) and
``hclk`` (20 ns).

.. list-table::
   :header-rows: 1

   * - What
     - Bound
     - Made up of
   * - core copy of a write, no copy in flight
     - 81 ns after the end of the data phase
     - one ``hclk`` cycle to start the copy, five ``core_clk`` cycles through the synchronizer and
       two for the register gate to open
   * - core copy of a write, a copy in flight
     - 242 ns after the end of the data phase
     - the copy in flight (61 ns), its acknowledgment back to ``hclk`` and the start of the new
       copy (120 ns), and the new copy (61 ns)
   * - ``STATUS`` after a change in the core or of ``pcs_rx_locked``
     - 60 ns
     - three ``hclk`` cycles
   * - ``SLOT_AGE`` at the proxies after a write
     - 50 ns after the end of the data phase
     - three ``utmi_clk`` cycles
   * - a counter after an event pulse in the core or in a proxy
     - 137 ns after the pulse rises
     - one source cycle into the Gray counter (at most 16.7 ns, in a proxy), then six ``hclk``
       cycles through the synchronizer into the counter

When requests meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a read directly behind a write to the same register
     - returns the written value (for ``IRQ_STATUS``, the value after the clear)
   * - a read of a counter or of ``IRQ_STATUS`` in a cycle in which an event arrives
     - returns the value that includes that event
   * - a write of 1 to an ``IRQ_STATUS`` bit in the cycle in which hardware sets it
     - the bit stays 1
   * - a write to a counter in a cycle in which events arrive
     - the counter holds the number of events of that cycle, so none is lost
   * - events of one counter from several tunnels or ports in the same cycle
     - all are counted
   * - a write to ``CTRL``, ``REPLAY_TIMEOUT`` or ``DRR_QUANTUM`` while a copy to the core is in
       flight
     - the core receives the register contents at the time the next copy starts, so it ends with
       the last value written, and intermediate values may be skipped
   * - ``hreset_n`` with the core running
     - the core returns to the reset configuration at once and keeps it until the copy after
       reset, which sends nothing unless the registers have changed
   * - ``core_rst_n`` alone
     - the registers on ``hclk`` keep their values and the counters keep their counts. The core
       starts from the reset configuration and receives the register contents again within
       270 ns of the release.
