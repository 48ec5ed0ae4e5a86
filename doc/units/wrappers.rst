Wrappers
~~~~~~~~

Every synchronizer, reset synchronizer, crossing reset, clock gate, SRAM macro and word crossing in
the block goes through one of the modules below, so the flow, the crossing check and scan insertion
find them by module and instance name.

cdc_sync
^^^^^^^^

``cdc_sync #(WIDTH, STAGES)`` is a chain of ``STAGES`` flops per bit (2 by default), named
``sync_stage1``, ``sync_stage2`` and so on. Each bit of ``q`` follows ``d`` ``STAGES`` edges of
``clk`` after ``d`` was captured, and ``rst_n`` clears every stage to 0. It is used only for
single-bit levels, Gray-coded pointers, request/acknowledge toggles and reset handshake flags.
Pointers, toggles and handshake flags of a crossing use four stages, and levels two. The Gray
counts of the event crossings pass two stages of ``cdc_sync`` on the free ``hclk`` and two more registers
on the register block's gated clock (``event_crossing``), so they too pass four stages.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - destination clock and its own domain's reset
   * - ``d[WIDTH-1:0]``
     - in
     - signal from the other domain
   * - ``q[WIDTH-1:0]``
     - out
     - synchronized copy

reset_sync
^^^^^^^^^^

``rst_n_out`` falls as soon as ``rst_n_in`` falls, and rises on the second rising edge of ``clk``
after ``rst_n_in`` has risen. With ``test_mode`` at 1 the raw reset is blocked at the flops and
``rst_n_out`` is held at 1, so scan shift and capture never see a functional reset. There is one
per domain except ``hclk``, and it takes only the raw reset of its own domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - clock of the domain that uses the reset
   * - ``rst_n_in``
     - in
     - raw reset of the same domain
   * - ``test_mode``
     - in
     - 1 holds ``rst_n_out`` inactive
   * - ``rst_n_out``
     - out
     - reset for the domain, released synchronously

crossing_reset
^^^^^^^^^^^^^^

Each side of a clock crossing has one ``crossing_reset``, and the two instances of a crossing are
wired to each other. The FIFOs of one port slice share a pair (see Shared halves below). The half
is cleared asynchronously only by the reset of its own domain. The other domain's reset reaches it
in two ways. The raw reset goes through a two-stage ``cdc_sync`` (``u_level_sync``) and blocks
the half at once. The other half's ``clearing`` flag, which that half's own reset sets, goes
through four stages and keeps the block in place after the raw reset has gone. While blocked, the
half holds its outputs inactive (no valid, no ready, no count, no copy) and clears its pointers or
toggles on its own clock. One edge after they are cleared it raises ``holding``. A half that comes
out of its own reset keeps ``clearing`` high, and stays blocked, until it sees the other half's
``holding``.

Take a core reset with the ingress FIFO of port 0 busy:

.. list-table::
   :header-rows: 1

   * - Step
     - Core half (read side)
     - ``utmi_clk`` half (write side)
   * - ``core_rst_n`` falls
     - pointers cleared asynchronously, ``clearing`` set
     - sees the raw reset two edges later: ``wr_ready`` low, ``tunnel_in_reset`` high
   * - next ``utmi_clk`` edges
     - blocked, ``rd_valid`` low
     - write pointer cleared, then ``holding`` raised
   * - ``holding`` arrives, four core edges later
     - ``clearing`` falls, FIFO usable (empty)
     - still blocked
   * - ``clearing`` low arrives, four ``utmi_clk`` edges later
     -
     - block and ``holding`` fall one edge later, ``tunnel_in_reset`` falls

The block must be in place before any pointer bit that the reset changed leaves the four-stage
pointer synchronizer, including when the first stage goes metastable. With two stages for the
level and four for the pointer, this holds if the raw reset reaches ``u_level_sync`` no later
than one period of the capturing clock after it reaches its pin, because the cleared pointer can
only start after that. The functional constraints bound this wire to 6 ns. Pointers are stable one
edge before ``holding`` rises or ``clearing`` falls, and both go through as many stages as the
pointers, so a half that unblocks sees settled pointers. A registered output (``wr_ready``,
``free_words``, ``rd_wake``) is held one more cycle, so that it is computed once from settled
pointers before it is used.

The synchronizers and flags run on ``clk``, the ungated clock of the domain, and the pointers on
``local_clk``, which may be a regional gated clock. ``cleared_q`` on ``local_clk`` records that the
last ``local_clk`` edge cleared the pointers, which stays true while that clock is stopped, so a
gated half raises ``holding`` without running. ``wake`` asks for the gate while a clear is owed.
A half whose clock is stopped altogether learns of the other half's reset when its clock runs
again. It then sees ``clearing`` and the changed pointers from the same edge, because both have
been stable for a long time, and the ``holding`` exchange brings both halves to empty before
either moves.

Shared halves
  Every crossing between one pair of clocks takes its ``clear`` and ``block`` from one pair of
  halves, because separate halves would compute the same flags. There are five pairs in the block.

  .. list-table::
     :header-rows: 1

     * - Pair
       - Clocks
       - Crossings
       - Local clocks of each half
     * - ``u_slice_utmi_reset``, ``u_slice_core_reset``
       - ``utmi_clk``, ``core_clk``
       - the ingress, notice and slot-free FIFOs of the four ports
       - ``clk_proxy[0]`` to ``[3]``; ``clk_tunnel[0]`` to ``[3]``
     * - ``u_reg_block.u_bus_core_reset``, ``u_reg_block.u_core_reset``
       - ``hclk``, ``core_clk``
       - the configuration handshake and the eight event crossings from the core (replays of each
         tunnel, frames sent and received, CRC errors, truncated through frames)
       - ``clk_bus`` and ``hclk``; ``clk_tunnel[0]`` to ``[3]``, ``clk_link``, ``clk_regs``
     * - ``u_reg_block.u_bus_utmi_reset``, ``u_reg_block.u_utmi_reset``
       - ``hclk``, ``utmi_clk``
       - the four context overflow crossings
       - ``clk_bus``; ``utmi_clk``
     * - ``u_wr_reset``, ``u_rd_reset`` in ``transmit_fifo``
       - ``core_clk``, ``link_tx_clk``
       - the transmit FIFO, whose ``core_clk`` half wakes the link region (``wr_reset_wake``)
       - ``clk_link``; ``link_tx_clk``
     * - ``u_wr_reset``, ``u_rd_reset`` in ``receive_fifo``
       - ``link_rx_clk``, ``core_clk``
       - the receive FIFO
       - the receiver's gated clock; ``clk_link``

  The handshake stays correct for every crossing behind a shared pair for three reasons.

  - Separate halves on one side would have the same ``clk``, ``rst_n`` and ``peer_raw_rst_n``, so
    they would compute the same flags and differ only in the cycle in which their synchronizers
    resolve. One half gives every crossing the block and the clear on the same edge.
  - The pointers, toggles and counts that a half clears may run on several local clocks. The half
    keeps one ``cleared_q`` on each of them (``g_local[i].cleared_q``, parameter ``LOCALS``), and
    ``holding`` rises only when all of them are true. ``holding`` therefore still means that the
    last edge of every local clock cleared what it holds, and a stopped local clock keeps its flag
    as before. ``wake[i]`` asks for the gate of local clock ``i`` while its clear is owed.
  - Each crossing keeps its own four-stage synchronizers for pointers, counts and toggles, and all
    of them see the reset through the same two-stage level, so the block is in place in every
    crossing before a changed pointer can come out.

  The slice pair's core half gives ``wake[i]`` to ``rd_wake`` of the ingress and slot-free FIFOs of
  tunnel ``i``, which also covers a clear owed to the notice FIFO's write pointers. ``peer_reset`` of
  the two halves gives ``tunnel_in_reset`` and ``proxy_in_reset`` of all four ports. The register
  block's ``core_clk`` half gives its six wakes as ``reset_wake`` to the four tunnels, the link
  region and the register region. ``u_cg_bus`` stays open while either ``hclk`` half clears, so
  the ``clk_bus`` flags of those halves follow their ``clear`` as on a free clock.

  Take ``hreset_n`` alone, with the core idle and every regional gate shut. ``u_core_reset`` sees
  the raw reset two ``core_clk`` edges later and raises ``clear``, which holds the event counters
  and the configuration copy at their reset values. A ``cleared_q`` is false where its region ran
  since the last clear, and while ``clear`` is high each false one raises ``wake`` for its region,
  so that region runs once and clears. ``holding`` rises when all six are true. The ``hclk`` half's ``clearing`` falls
  four ``hclk`` edges after that, and ``clear`` of the core half falls about four ``core_clk`` edges
  later, so both halves resume empty. Before the change each event crossing had a half of its own
  with no wake, and its counter was cleared when its region next ran for another reason.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - ungated clock of the half's domain, for the synchronizers and flags
   * - ``local_clk[LOCALS-1:0]``
     - in
     - clocks of the pointers that the half clears, gated or not
   * - ``rst_n``
     - in
     - the half's own domain reset
   * - ``peer_raw_rst_n``
     - in
     - raw reset port of the other domain
   * - ``clearing``, ``holding``
     - out
     - handshake flags to the other half
   * - ``peer_clearing``, ``peer_holding``
     - in
     - the other half's flags
   * - ``clear``
     - out
     - synchronous clear of the pointers on ``local_clk``, also given as ``peer_reset``
   * - ``block``
     - out
     - ``clear`` or the half's own ``clearing``: outputs held inactive
   * - ``peer_reset``
     - out
     - level for a consumer that drops an open packet or frame
   * - ``wake[LOCALS-1:0]``
     - out
     - registered, one per local clock: a clear is owed and that clock must run

clock_gate
^^^^^^^^^^

``clock_gate`` holds one ``sg13g2_slgcp_1`` cell named ``u_cell`` (``enable`` on ``GATE``,
``test_enable`` on ``SCE``, ``clk`` on ``CLK``, ``gated_clk`` on ``GCLK``). The cell's latch is
open while ``clk`` is low, so the value of ``enable | test_enable`` just before a rising edge
decides whether that edge reaches ``gated_clk``. No glitch can appear on ``gated_clk`` while
``clk`` is high.

async_fifo
^^^^^^^^^^

``async_fifo #(WIDTH, DEPTH_LOG2, ROW_GATES)`` holds ``2**DEPTH_LOG2`` words in flops of the write
domain (``storage``). The write and read pointers cross as Gray codes through four-stage
``cdc_sync`` chains. Either side may run its pointers on a regional gated clock (``wr_clk``,
``rd_clk``). The pointer synchronizers and ``rd_wake`` run on the ungated clock of the same domain
(``wr_sync_clk``, ``rd_sync_clk``), so a stopped region still learns that words are waiting. Each
side takes ``clear`` and ``block`` from the ``crossing_reset`` half of its domain in the port slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_enable``
     - in
     - ``scan_en``, opens every row gate (used with ``ROW_GATES`` only)
   * - ``wr_clk``, ``wr_sync_clk``
     - in
     - write clock, gated or not, and the ungated clock of the write domain
   * - ``wr_rst_n``
     - in
     - reset of the write domain
   * - ``wr_clear``, ``wr_block``
     - in
     - ``clear`` and ``block`` of the write domain's ``crossing_reset`` half
   * - ``wr_valid``, ``wr_data[WIDTH-1:0]``
     - in
     - a word is written on a ``wr_clk`` edge with ``wr_valid`` and ``wr_ready`` both 1
   * - ``wr_ready``
     - out
     - registered not-full flag, 0 during reset and while ``wr_block`` is 1
   * - ``rd_clk``, ``rd_sync_clk``
     - in
     - read clock, gated or not, and the ungated clock of the read domain
   * - ``rd_rst_n``
     - in
     - reset of the read domain
   * - ``rd_clear``, ``rd_block``, ``rd_reset_wake``
     - in
     - ``clear``, ``block`` and ``wake`` of the read domain's ``crossing_reset`` half
   * - ``rd_valid``, ``rd_data[WIDTH-1:0]``
     - out
     - the FIFO is not empty and ``rd_data`` is its oldest word
   * - ``rd_ready``
     - in
     - pops the oldest word on an ``rd_clk`` edge while ``rd_valid`` is 1
   * - ``rd_wake``
     - out
     - ``rd_valid`` or ``rd_reset_wake``, registered on ``rd_sync_clk``

A word written on ``wr_clk`` edge k shows as ``rd_valid`` four or five ``rd_sync_clk`` edges later,
and ``rd_wake`` follows one edge after that. A place freed by a pop is seen by ``wr_ready`` five or
six ``wr_clk`` edges later, because ``wr_ready`` is itself registered. A write while
``wr_ready`` is 0 is dropped. After a reset of either domain both sides start empty, and neither
moves until the handshake of ``crossing_reset`` is complete.

Row gates
  With ``ROW_GATES`` set, every word has a ``clock_gate`` of its own (``gen_row[i].u_cg_row``),
  enabled by its write strobe (``push`` while the write pointer is i), and its flops are written
  on the gated clock without an enable mux. The ingress and slot-free FIFOs have row gates below
  the proxy gate of their port. The notice FIFOs are written in a tunnel region that is shut in
  idle, where row gates lower only the full-load power, and have them for their area
  (``NOTICE_ROW_GATES`` in ``istres_utr``).

  The gate's latch is open while the clock is low, so its enable must settle before the rising edge
  and hold while the clock is high. The write strobe is decoded from the registered write pointer
  and the registered flags behind ``push``, a few gates deep. It changes only after the edge that
  launched it and has nearly a whole ``utmi_clk`` period (16.666 ns) to settle. The storage clock
  passes the row gate and can arrive up to one gate level after the clock of the flops that launch
  ``wr_data``, so the storage inputs need that much hold margin in the data path, which the flow's
  hold repair gives.

One-hot read selects
  A 32-word FIFO (the ingress FIFOs here) reads through registered one-hot word selects instead of
  a multiplexer driven by the read pointer. The next read pointer, or word 0 on a clear, is decoded
  once, and the 32 selects are registered in one register (``gen_one_hot.gen_copy[0].select``)
  next to the storage. The resizer splits each select net into buffered groups within the
  Liberty's maximum fanout of 8, so the selects are duplicated by buffers, not flops: a copy of the
  register costs 32 scan flops (about 2,000 um2) per FIFO, and the floorplan has no room for
  them (:doc:`../runs/rtl_changes`). ``rd_data`` is the OR over all words of word AND select, so no
  pointer bit reaches the 33-bit read multiplexer. The selects reset to word 0 with ``rd_rst_n``
  and follow ``rd_binary`` on every ``rd_clk`` edge, so ``rd_data`` equals the word at
  ``rd_binary`` in every cycle. Synthesis would merge the equal copies (Yosys ``opt_merge``), so
  their always block carries a ``keep`` attribute.

``transmit_fifo`` and ``receive_fifo`` are the link unit's variants, with a free count and a fill
level. Each is the only crossing between its two clocks and keeps its ``crossing_reset`` pair
(``u_wr_reset``, ``u_rd_reset``) inside. Both read through one copy of the one-hot select in the
same way, since their read paths were never long and each further copy costs 32 scan flops. The receive FIFO has row gates on
``link_rx_clk`` (``u_receiver.u_receive_fifo.gen_row[i].u_cg_row``). The transmit FIFO has the same
``ROW_GATES`` parameter, set to 0 in ``framer`` for the same reason as the notice FIFOs, and
``scan_en`` already reaches it. Synthesis gates only register banks outside ``core_clk`` by itself,
so in these two core-side FIFOs row gates would also remove the enable logic of every storage bit.

sram_sp_512x32
^^^^^^^^^^^^^^

The single-port wrapper holds ``RM_IHPSG13_1P_512x32_c2_bm_bist`` as ``u_macro`` and the read
capture register ``rdata_q``. ``A_DLY`` is tied to 1, the BIST inputs are tied off with
``A_BIST_EN`` at 0, and the bit mask is all ones. ``A_MEN`` is ``enable``, ``A_WEN`` is ``write``
and ``A_REN`` is the inverse of ``write``, so a write leaves the macro output unchanged.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Caller drives
     - Result
   * - k
     - ``enable`` 1, ``write`` 0, ``addr``
     - the macro reads on the edge that ends cycle k
   * - k + 2
     -
     - ``rdata`` holds the word, until the next read reaches the capture register
   * - j
     - ``enable`` 1, ``write`` 1, ``addr``, ``wdata``
     - a read requested in cycle j + 1 or later returns ``wdata``

All inputs must come from registers of the caller, and ``rdata`` is loaded on every edge because
the macro's 6.6 ns clock-to-output leaves no room for other logic on that path.

sram_tp_512x32
^^^^^^^^^^^^^^

The two-port wrapper holds ``RM_IHPSG13_2P_512x32_c2_bm_bist`` as ``u_macro``. Port A only writes
(``A_MEN`` is ``write_a``, ``A_WEN`` is 1, ``A_REN`` is 0) on ``clk_a``, the tunnel's gated clock.
Port B only reads (``B_MEN`` is ``read_b``, ``B_REN`` is 1) on ``clk_b``, the proxy's gated clock,
and its output is captured in a register on ``clk_b``. A read requested in ``clk_b`` cycle k returns
its word in cycle k + 2, as for the single-port wrapper. With a gated ``clk_b`` the edges that end
cycles k and k + 1 must both pass, and the word then stays in the capture register until the next
edge. A read and a write of the same address within one period of either clock give an undefined
read word. The slot protocol never does this, because a slot is written only while it is free and
read only while it is full.
