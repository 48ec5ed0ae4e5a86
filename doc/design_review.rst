Design review
=============

The plan was given, with the requirements alone, to reviewers who had no part in it. They worked
ordinary traffic, limits, errors and mode changes through it, and recomputed its budgets. Each row is
a fault they could show with a failing case, the fix that is now in the specification, and the test
or run that covers it. Runs named ``test=...`` are runs of the top-level testbench
(:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A one-way IN stream uses all four slot credits. With acknowledgments and credits carried only
       on credited DATA frames, the tunnel has nothing to carry them, the far end replays, the replays
       are dropped as duplicates and the stream stops after 2,048 bytes. Two-way traffic at zero
       credits stops at once.
     - high
     - CONTROL frames (header and CRC) carry a tunnel's acknowledgment and credit counts without
       credit, sequence number or retransmit space. The counts are running counts, and an owed
       acknowledgment or credit keeps the tunnel's gate open.
     - Link message model (one-way and two-way streams at zero credits). Bench run ``test=credits``
       with a one-way IN stream of more than 2,048 bytes.
   * - 2
     - With every gate closed, ``thru_in_valid`` rises and ``thru_in_ready`` never does. A hop-1
       frame stalls the receiver until its FIFO overflows, and a register access waits on a
       stopped region.
     - high
     - ``thru_in_valid``, a received frame bound for ``thru_out_`` and the synchronized register
       request are wake flags of ``u_cg_regs``.
     - Bench run ``test=through``, which starts through traffic and a register access from the idle
       state with every gate closed.
   * - 3
     - One bit of a hop-1 frame flips. It is forwarded cut-through, and a regenerated CRC would make
       it good for every later hop.
     - high
     - The outgoing CRC is the received one corrected for the hop change, so a bad frame stays bad.
       Frames from ``thru_in_`` keep their own CRC.
     - Bench run ``test=through``, with a corrupted through frame in each direction.
   * - 4
     - A transmit FIFO sized for a whole frame overflows in the eighth back-to-back frame and costs
       about 13,000 cells.
     - high
     - A 32-word transmit FIFO. The mux starts a tunnel frame only with at least 24 free words.
       ``frame_cycles`` counts from the first to the last word of a frame on the PCS.
     - Bench run ``test=workload``, which prints ``FIGURE frame_cycles`` (goal at most 134).
   * - 5
     - The host stops reading a bulk endpoint that holds every prefetch slot, then issues a control
       read on endpoint 0, which is answered NAK for ever.
     - high
     - Slot 0 and its credit class are kept for endpoint 0.
     - Link message model (endpoint-0 class). Bench run ``test=credits`` with an abandoned bulk IN
       endpoint followed by a control read.
   * - 6
     - After a core reset in mid-traffic, a tunnel restarts at sequence 0 while the far end expects
       42, and a pending OUT context waits for an acknowledgment that never comes.
     - high
     - Every tunnel sends RESYNC after each core reset and link-up, repeated until acknowledged, and
       data moves only after it. The core reset and every received RESYNC flush the proxy's pending
       contexts and slots.
     - Link message model (reset of either end at any step). Bench run ``test=resets`` with a core
       reset in mid-traffic.
   * - 7
     - ``utmi_rst_n`` pulses during an OUT packet. The core side reads stale words, and the words
       already written join the next packet into one frame with a valid CRC.
     - high
     - Both halves of every crossing are reset from the AND of both raw resets, each through its own
       synchronizer, and the consumer discards its open packet or frame.
     - Bench runs ``test=resets`` and ``test=reset_sweep``, each reset alone in mid-traffic and at
       every phase of a transfer between clocks.
   * - 8
     - The gate closes at edge n+1 while ``thru_in_ready`` is still 1 in cycle n, so a word offered
       then is lost. The enable register next to the gate is clocked about 1 ns before the port
       registers.
     - high
     - A gate stays open one cycle after its enable falls. Ready is driven from a register inside
       the region, is low whenever the gate closes at the next edge, and words are taken only in
       cycles with an open gate.
     - Bench run ``test=through`` (a word offered in each cycle around gate closure). Sign-off port
       skew.
   * - 9
     - ``hreset_n`` rises, the master writes in the next cycle, and a slave still held by its reset
       synchronizer answers OKAY without writing.
     - high
     - The AHB-Lite slave is reset directly by ``hreset_n``, which the chip releases synchronously to
       ``hclk``.
     - Bench run ``test=resets`` (a write and a read in the first cycle after ``hreset_n``).
   * - 10
     - Gated leaves arrive near 1.85 ns and the ungated flag registers near 0.95 ns, a spread of
       0.9 ns against the 0.6 ns skew target.
     - high
     - Ungated core flops are clocked from branches of the same depth as the gated leaves.
     - The clock report on the final layout (skew and insertion of every clock).
   * - 11
     - The proxies need about 257 um of a 2,060 um band at 56%, and the register block and through
       path 39 um more, against 310 um for both bands.
     - medium
     - Band heights and slice positions follow the synthesized areas. Proxy 3 may extend under the
       link unit.
     - The floorplan check in CI (utilization and regions).
   * - 12
     - ``thru_out_ready`` falls in mid-frame, the receiver waits, and the receive FIFO overflows,
       losing tunnel frames too.
     - high
     - The receiver never holds back the PCS. A stalled through frame is ended early with a
       complemented CRC, and counted.
     - Bench run ``test=through`` with ``thru_out_ready`` low in mid-frame.

One further point was raised and not changed. The cell ceiling of 64,000 lets synthesis reach twice
the planned 32,000 cells. It stays, because synthesis settings alone move the count by half. The
planned size is met by choosing ``EP_CONTEXTS``, and that count is reported against 32,000.
