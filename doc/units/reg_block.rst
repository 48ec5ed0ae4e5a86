reg_block
~~~~~~~~~

``reg_block`` is the AHB-Lite slave on ``hclk``. It holds the registers listed in :doc:`interface`,
copies the configuration to the core, and collects status and event counts from the core and the
proxies. It is reset directly by ``hreset_n``, so a transfer in the first cycle after reset is
taken. The ``hclk`` halves of its crossings are reset by ``hreset_n`` too, and the core and
``utmi_clk`` halves by their own domain's reset. Each crossing learns of a reset at its other end
through ``crossing_reset``. The registers themselves run on a clock gate of the block, which opens
for a bus transfer, a status change or a counted event.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hclk``, ``hreset_n``
     - in
     - AHB clock and reset
   * - ``scan_en``
     - in
     - test enable of the register clock gate
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     - AHB-Lite address and data phase
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - registered response
   * - ``irq``
     - out
     - registered OR of ``IRQ_STATUS & IRQ_ENABLE``
   * - ``core_clk``, ``clk_regs``, ``core_rst_n``
     - in
     - ungated and gated core clock, core reset for the core halves of the crossings
   * - ``core_raw_rst_n``
     - in
     - raw ``core_rst_n``, seen by the ``hclk`` halves as a synchronized level
   * - ``enable``, ``force_on[5:0]``, ``far_hop[3:0]``, ``replay_timeout[15:0]``,
       ``drr_quantum[7:0]``
     - out
     - configuration in the core, held between copies
   * - ``config_wake``
     - out
     - a configuration copy is waiting for the register gate
   * - ``clk_tunnel[3:0]``, ``clk_link``
     - in
     - gated clocks of the regions whose events are counted
   * - ``tunnel_up[3:0]``, ``replay_started[3:0]``
     - in
     - tunnel state and replay events
   * - ``frame_sent``
     - in
     - framer event, one per frame written to the transmit FIFO
   * - ``frame_received``, ``crc_error``, ``thru_truncated``
     - in
     - receiver events
   * - ``thru_stopped``
     - in
     - mux event, a frame from ``thru_in_`` ended after its source stopped
   * - ``pcs_rx_locked``
     - in
     - asynchronous link state
   * - ``utmi_clk``, ``utmi_rst_n``, ``context_overflow[3:0]``
     - in
     - proxy events, and the reset of the ``utmi_clk`` halves of their crossings
   * - ``slot_age[7:0]``
     - out
     - ``SLOT_AGE`` for the four proxies, on ``utmi_clk``
   * - ``utmi_raw_rst_n``
     - in
     - raw ``utmi_rst_n``, seen by the ``hclk`` halves as a synchronized level

AHB-Lite transfers
^^^^^^^^^^^^^^^^^^

An address phase is taken when ``hsel``, ``htrans[1]`` and ``hready`` are all 1. A good read or
write completes with no wait state. Read data is loaded into ``hrdata`` at the end of the address
phase from the value each register will hold after that edge, which includes a write whose data
phase is in the same cycle, so a read right behind a write returns the written value.

A transfer with ``hsize`` other than word, with ``haddr[1:0]`` not zero, or to an address above
``0x034`` gets the two-cycle ERROR response and changes no register. ``hresp`` is 1 for two cycles,
and ``hreadyout`` is 0 in the first of them and 1 in the second. ``htrans`` of IDLE or BUSY is
answered OKAY with no wait state.

Configuration copy
^^^^^^^^^^^^^^^^^^

``CTRL``, ``REPLAY_TIMEOUT`` and ``DRR_QUANTUM`` live on ``hclk``. When their contents differ from
the copy last sent and no copy is in flight, ``handshake_sync`` loads the fields of all three (35
bits: ``ENABLE``, ``FORCE_ON``, ``FAR_HOP``, ``REPLAY_TIMEOUT`` and ``DRR_QUANTUM``) into a held
register and toggles a request. The request is synchronized on the ungated ``core_clk`` and raises
``config_wake``, which opens the register gate and every tunnel gate. On the next edge of
``clk_regs`` the core side takes the held value and toggles its acknowledgment, which returns to
``hclk`` through another synchronizer. The three registers therefore reach the core together, and a
value written while a copy is in flight follows once that copy is acknowledged. The request and the
acknowledgment each cross in four stages, which sets the delays given in :doc:`interface` (Timing of
the core-side registers). Intermediate values of quick successive writes may never reach the core.

Slot age
^^^^^^^^

``SLOT_AGE`` goes to the proxies without a handshake. Each bit passes a two-stage ``cdc_sync`` on
``utmi_clk``, reset by ``utmi_rst_n``, and the one copy serves all four proxies. The bits of a
new value can arrive in different cycles, so software writes the field only while ``ENABLE`` is 0,
as the register table says. For two cycles after ``utmi_rst_n`` the proxies see 0, which ages
nothing.

Clock gate
^^^^^^^^^^

The configuration registers, ``IRQ_STATUS``, ``IRQ_ENABLE``, the six counters, ``irq`` and the
registered copies of the two status levels (241 flops in synth-gates) run on ``u_cg_bus``, a ``clock_gate`` on
``hclk`` with its test enable on ``scan_en``. The slave answers with no wait state, so every
register that the address phase loads stays on the free ``hclk``. Those are the write strobe and
index, the error response, ``hreadyout`` and ``hrdata``, and a gate for them would need the
unregistered bus inputs in its enable. ``hrdata`` is loaded from the registers' next values, which
are logic, so a read returns the same value whether the gate opens or not. The synchronizers, the
``hclk`` halves of the event crossings and the source half of the configuration handshake stay on
the free clock too, because they must see events while the registers are shut.

.. list-table::
   :header-rows: 1

   * - Flag
     - Opens the gate for
   * - a transfer in the cycle before (address phase taken)
     - the data phase, in which a write takes effect
   * - a synchronized status level that differs from its copy
     - ``IRQ_STATUS`` bits 0 and 1 and the copy itself
   * - a count from any event crossing
     - the counters and ``IRQ_STATUS`` bits 2 to 5

The enable is the OR of these flags and of a hold register that repeats them one cycle later, so
``irq`` follows a change of ``IRQ_STATUS`` or ``IRQ_ENABLE`` on the edge after it. The flags are
registers, the difference of two registers, or an event crossing's count (a Gray decode and a 3-bit
subtraction on registers), which leaves most of the 20 ns period for the enable. A link loss on an
idle bus therefore still raises ``irq`` and shows in ``STATUS``. A counter or ``IRQ_STATUS`` can
change only with one of the flags, so a shut gate loses no event.

Status and events
^^^^^^^^^^^^^^^^^

``tunnel_up`` and ``pcs_rx_locked`` are levels and cross through two-flop synchronizers. Each event
source has its own ``event_crossing``: a 3-bit counter on the source's clock, kept in Gray code,
crosses through a four-stage ``cdc_sync`` and the ``hclk`` side adds the difference to the 32-bit
counter every cycle. The source counter runs on the region's own gated clock, so a pulse is counted
once however the gates open and close. The count is exact as long as fewer than eight events of one
source fall between two ``hclk`` edges, which always holds because a frame takes at least six cycles
of its clock.

``THRU_TRUNCATED`` counts the through frames that the receiver ends early (``thru_truncated``) and
those that the mux ends after their source stopped (``thru_stopped``). Both pulses come from the link
region, and they share one event crossing. When both come in the same cycle, the second one is held
for one cycle in a register on ``clk_link``, so it is still counted.

Reset
^^^^^

``hreset_n`` returns every register to its reset value and clears ``hrdata`` to 0. The core side of
the configuration copy sees it as a synchronized level and returns the core copy to those values,
and the source counters of the event crossings restart from zero. A core reset alone clears the
core copy and the core event counters, leaves the registers on ``hclk`` unchanged, and the
handshake then sends the configuration again. A ``utmi_rst_n`` alone clears only the proxies'
event counters. The ``hclk`` side of an event crossing counts nothing while its source is in reset
or their handshake is open, and events that the source counts meanwhile are added when it closes,
so a reset never adds to a counter. A source counter on a gated clock is cleared when its region
next runs.
