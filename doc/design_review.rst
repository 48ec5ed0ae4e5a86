Design review
=============

The plan was reviewed from the requirements alone, apart from its writing: ordinary traffic,
limits, errors and mode changes were worked through it, and its budgets recomputed. Rows 23 to 27
are from the review of the shared reset handshakes and the wider register-block gate, read with
the requirements and the Resets, Clocking and Power sections alone. Each row is a fault that the
review could show with a failing case, the fix that is now in the specification, and the test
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
     - Every tunnel sends RESYNC after each core reset, repeated until acknowledged, and data moves
       only after it. The core reset and every received RESYNC flush the proxy's pending contexts
       and slots. A link loss is not a restart (row 13).
     - Link message model (reset of either end at any step). Bench run ``test=resets`` with a core
       reset in mid-traffic.
   * - 7
     - ``utmi_rst_n`` pulses during an OUT packet. The core side reads stale words, and the words
       already written join the next packet into one frame with a valid CRC.
     - high
     - A reset of either domain empties the crossing at both ends through the reset handshake of
       row 16, and the consumer discards its open packet or frame.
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

Second review
-------------

A second reading of the plan against the requirements gave five more cases. Each was turned into a
directed test, assertion or check and run on the design as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 13
     - Our OUT frame 7 reaches the far end, and the link drops before its acknowledgment returns. A
       restart at link-up either replays frame 7 into a far end that now expects 0, renumbers it
       so it is delivered twice, or empties the ring and loses a frame that was answered NYET.
       Credits are granted afresh over three slots that the host has not read.
     - high
     - Fixed. A link loss no longer restarts a tunnel. Ring, sequence numbers, counts and slots are
       kept, and an up tunnel sends a probe at link-up, so each end replays from the other's
       acknowledgment. Only a core reset, an ``ENABLE`` rise or a received RESYNC restarts.
     - Link message model (a payload lost by a link loss is an error, seen to fail with the old
       rule). Bench run ``test=outage``.
   * - 14
     - A bulk IN endpoint that the host no longer reads fills the three general slots, and the far
       end holds a fourth bulk frame at its head without credit. Endpoint-0 data queued behind it,
       and in the OUT direction a SETUP behind an uncredited bulk OUT packet, never go.
     - high
     - Already handled. A credit is taken when a packet is queued, so the proxy answers OUT and
       PING with NAK and SETUP not at all while its class has no far-end credit, and nothing
       waits in the ring without one. The far end takes an IN frame into its ring only with a
       credit of its class, by the same rule. Both are now in the test.
     - Bench run ``test=credits``: three unread IN slots and a fourth bulk frame held at the far
       end, bulk OUT and PING answered NAK, and a control transfer on endpoint 0 completing.
   * - 15
     - A through frame is being forwarded cut-through when the link loses lock or
       ``link_rx_rst_n`` pulses. Its end never reaches ``thru_out_``, and the neighbour's mux
       waits in mid-frame and sends nothing, not even its own tunnels' frames.
     - high
     - Fixed. The receiver ends an open frame whose source stops, with a complemented CRC word and
       ``thru_out_last``: 8 core cycles after a loss of lock or a receive crossing reset, and 192
       cycles after the last word otherwise.
     - Bench run ``test=outage`` (reset, loss of lock and stopped words in mid-frame, with traffic
       the other way).
   * - 16
     - ``link_rx_rst_n`` falls while the core runs. Through the AND of the raw resets the core
       half of the receive FIFO clears asynchronously, next to logic that is not in reset. Timing
       does not check it and RTL simulation shows a clean change. The same holds at every
       crossing.
     - high
     - Fixed. Each half of a crossing is reset only by its own domain. The other domain's reset
       arrives as a synchronized level that blocks the half and clears it synchronously, and a
       handshake holds both halves until both are empty (``crossing_reset``).
     - ``make check-reset-domains`` (found 886 flops cleared from another domain before the fix,
       none after). Bench runs ``test=resets`` and ``test=reset_sweep``.
   * - 17
     - A tunnel has stored three IN frames and its gate has closed when the host reads them. The
       slot-free notices wait, nothing wakes the tunnel, no credit returns and IN traffic stops. A
       through frame from ``thru_in_`` likewise finds ``u_cg_link`` closed.
     - high
     - Already handled. The synchronized write pointer of each slot-free FIFO is a wake flag of its
       tunnel, and the through path's request to the mux is a wake flag of ``u_cg_link``.
     - Bench run ``test=idle`` (three slots read after four idle replay timeouts, credits back
       within 10 us and more IN frames). Bench run ``test=outage`` (four ``thru_in_`` frames with
       every tunnel idle reach the PCS).

Changes after the first full pass
---------------------------------

The first full sign-off run (signoff-5) froze the RTL and the outline and changed the clocking, the
through port and the clock tree budgets of the plan. The changed plan was reviewed again
with the requirements, apart from its writing, by working cases through it. Each row is now
fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - Row gates that open only on writes take about the same power X out of idle and full load.
       With signoff-5's 26.5 mW idle and 73.2 mW full load, (26.5 - X) / (73.2 - X) <= 0.18 needs
       X >= 16.3 mW, 92% of the 17.7 mW idle clock network. Row gates on the transmit and notice
       FIFOs sit in regions that are already shut in idle and lower only the full-load figure.
     - high
     - Gates that close in idle only: one per proxy behind its input registers and line-state
       detection, one for the receiver after the idle filter, one for the register block. The
       specification gives a budget per clock domain with full load measured after the gating, the
       trunks and the gates' own clock pins counted in idle.
     - ``make power-ratio`` on the routed layout with parasitics, with the per-domain breakdown
       against the budget.
   * - 19
     - The neighbour stops in mid-frame on ``thru_in_``. The transmit FIFO drains in about 37
       cycles, ``u_cg_link`` closes with the through frame still open, the source-stop count
       stops with it, and the link stays in mid-frame until unrelated traffic wakes the region.
     - high
     - "Through frame open" is a busy flag of ``u_cg_link`` and the through request one of its wake
       flags. After 192 core cycles without a word the frame is ended with a complemented CRC and
       counted in ``THRU_TRUNCATED``. One frame after the timeout may be lost, and the end-to-end
       replay recovers it.
     - Bench run ``test=thru_stop`` (the neighbour stops in mid-frame with every tunnel idle; the
       frame ends with a bad CRC within the count and the tunnels go on).
   * - 20
     - A neighbour that arbitrates by whole frames, as this block does, holds its ``thru_out_ready``
       low for about 154 core cycles while a 134-word tunnel frame finishes (our own bound, derived
       later in the interface specification, is 165). Our 32-word receive
       FIFO then overflows, and under sustained load most through frames and their replays are cut.
     - high
     - A buffer of a whole frame does not fit the frozen outline. The interface specification states
       the bound on our ``thru_in_ready`` low time and the rule for the neighbour's
       ``thru_out_ready``, and the integration notes repeat both.
     - Bench runs ``test=workload`` and ``test=through`` (longest ``thru_in_ready`` low time under
       sustained load against the stated bound, and the stated rule).
   * - 21
     - In ``shift`` the one ``test_clk`` reaches every flop. Core leaves near 2.45 ns and an
       ordinary ``hclk`` or link tree near 0.9 ns give about 1.5 ns of ``test_clk`` skew, and hold
       padding on every crossing bit in capture.
     - medium
     - All five trees are built to one window at the slow corner, with every sink between about
       2.1 and 2.7 ns.
     - ``make clock-report`` for ``test_clk`` in ``shift`` at the slow and fast corners, and
       sign-off hold in ``shift``.
   * - 22
     - A link loss on an idle bus: with a register-block gate opened only by bus transfers, no
       write and no count change reach it, so ``ahb_irq`` stays low and a status read still says
       that the link is up.
     - medium
     - The enable of ``u_reg_block.u_cg_bus`` also covers a completed status handshake, every count
       update and every interrupt event.
     - A step of bench run ``test=idle`` (a link loss with no AHB traffic, then ``ahb_irq`` and a
       status read).
   * - 23
     - Shared reset halves, then ``link_tx_rst_n`` alone with every gate shut. The transmit FIFO's
       ``core_clk`` half blocks and owes a clear on ``clk_link``, but nothing in the link region's
       wake list carries it, so ``holding`` never rises and ``free_words`` stays at 0 until a tunnel
       happens to ask to send. (The receive FIFO's half already wakes it through ``rd_wake``.)
     - high
     - The transmit FIFO's ``core_clk`` half gives its ``wake`` (``wr_reset_wake``) to the link
       region's wake flags, as the register block's half does with ``reset_wake``.
     - Bench run ``test=reset_sweep`` (``link_tx_rst_n`` alone, then traffic). No bench step holds
       every gate shut over the reset and then reads ``free_words`` without traffic.
   * - 24
     - The power estimate for the shared halves counts each removed flop's share of every free
       tree buffer above it, trunk and pads included, which stay for the gates and the registers
       that remain. About 0.25 mW of the removed 1.02 mW of tree share is above the leaves.
     - low
     - Only the leaf level's share is counted, and a low figure with the flops' own power alone
       is given.
     - ``make power-estimate`` at global route and ``make power-ratio`` on the run of record.
   * - 25
     - The enable budget takes a gate's clock pin to lead the flag registers by 1.3 ns. Signoff-8's
       gate pins arrive at 0.689 to 0.786 ns and the core sinks at 2.248 to 2.649 ns, a lead of
       1.46 to 1.96 ns, so the budget is about 6.3 ns, not 7 ns.
     - low
     - The specification gives the measured lead and budget.
     - Sign-off slack on the enable paths at both corners.
   * - 26
     - Figures of the plan against its own table: 37 handshake halves where there are 38 (19 pairs),
       1.70 mW of handshake flops where the row also holds the reset synchronizers, and pads and
       gate flags quoted without saying which rows they add.
     - low
     - Figures corrected and each quoted with the rows it adds.
     - The breakdown record (:doc:`../runs/power_causes`).
   * - 27
     - Wording. "Raises ``wake`` for each local clock whose last edge did not clear" reads as a
       wake forever after any run. The ``u_cg_bus`` row omits the new wakes, the count of new
       ``cleared_q`` flops is wrong, and after scan shift ``cleared_q`` holds scan data.
     - low
     - ``wake`` is raised only while ``clear`` is high. The ``u_cg_bus`` row lists every flag, the
       count is given per clock, and the specification says that the chip applies every reset
       before ``func``.
     - ``make gate-dual`` (the register block with its six regions gated, each reset alone and
       together, and a case without each wake).

Mends at the ports
------------------

Cases worked through the plan for the mends at the block's ports, separately from its writing,
found the rows below. Each row is now fixed in the specification, and the steps named are those of
the Proxy-side steps in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 28
     - The host takes IN data A, and its ACK reaches the proxy damaged. A restart that comes after
       A's second CRC16 byte was loaded, but before the plan counted A as sent, finds a packet that
       is no longer spoiled in a slot that is not yet in doubt. The slot is emptied, and new data B
       on that endpoint goes out with the PID that the host has already taken and is dropped as a
       repeat. A slot that was kept would never have been freed either, because a host ACK after a
       FLUSH freed no slot.
     - medium
     - A slot is in doubt from the cycle in which the second CRC16 byte of a good DATA packet from
       it is loaded, where the window that spoils a packet ends, until it is emptied. A restart
       other than the one that answers a bus reset keeps every slot in doubt with its data and the
       context's toggle, and empties the others with slot-free notices. A clean host ACK after the
       restart flips the toggle and frees the slot as usual. The tunnel's record of full slots
       outlives the restart, and its granted counts start at the free slots of the record.
     - Bench run ``test=proxy``, step ``proxy_damaged_ack_restart`` on port 3 (A taken with a
       damaged ACK, a RESYNC from the far end, A again with the same PID, then B). No bench step
       places a restart on the last bytes of an IN data packet, so the start of the window is not
       exercised.
   * - 29
     - The plan took an endpoint-0 answer as stale while our tunnel still held an unacknowledged
       SETUP to its device. The answer to an abandoned SETUP is lost once, and the far end replays
       it after it has taken the second SETUP. The replay's H1 acknowledges that SETUP, so nothing
       is unacknowledged when the frame takes effect, and the old answer reaches the host as the
       data stage of the new transfer.
     - high
     - In a DATA frame from the far zone, H3[7:0] is the far end's acknowledgment count when it
       built the frame, and a replay keeps it. Each tunnel keeps four entries, each with a device
       address and the sequence number of the latest SETUP to its endpoint 0. An endpoint-0 IN
       frame whose address has an entry at or after its H3 (modulo 256, a difference below 128) is
       stale. It is accepted on the link but fills no slot, and its endpoint-0 credit is granted
       again at once. A restart clears the table.
     - Bench run ``test=proxy``, steps ``proxy_stale_answer`` on port 2 (the answer leaves after
       the second SETUP with an older H3) and ``proxy_stale_answer_lost`` on port 3 (the second
       SETUP lost once, then the answer lost once and replayed). The steps use one device at a
       time, so the fifth address, which takes the oldest entry, is not met.
   * - 30
     - The plan carried a bus reset to the far zone as a BUS_RESET DATA frame in sequence. That
       frame waits behind the OUT frames already in the ring and needs an endpoint-0 credit, which
       a far device that holds its endpoint-0 slot does not give back. A restart in that time
       discards it with the ring, so the far devices keep their addresses and toggles while the
       host enumerates them again.
     - high
     - A bus reset restarts the port's tunnel. The proxy clears every context and writes a bus
       reset mark (``KIND_BUS_RESET``, a single trailer word) into the ingress FIFO. The tunnel
       pops the mark in any state, also during a drain or with the frame table full, restarts as
       for an ``ENABLE`` rise, and after the quiet wait sets the bus reset flag H0[19] in each
       RESYNC until a RESYNC_ACK arrives. The flag survives a restart by a RESYNC or ``ENABLE``.
       On such a RESYNC the far zone returns every device behind the tunnel to address 0 with its
       toggles at DATA0.
     - Bench run ``test=idle``, step ``idle_link_states`` with ``link_reset_port`` on all four
       ports, and from high speed on port 1. Each tunnel must send exactly one restart with the
       flag, and OUT and IN must start again at DATA0. No bench step gives a bus reset with packets
       queued, without an endpoint-0 credit, or while a restart is still pending.
   * - 31
     - After a bus reset, IN data that the far end sent before it learnt of the reset is still on
       the link. It arrives after the proxy has cleared its contexts, fills a slot and reaches the
       host as data of a device that was just reset.
     - high
     - Frames from the far end before the RESYNC_ACK are dropped as after any restart, so no IN
       data from before the bus reset fills a slot. The FLUSH that answers the bus reset empties
       every slot, in doubt or not, with slot-free notices. From the reset until that FLUSH no OUT
       or SETUP is accepted, and IN and PING get NAK.
     - Bench run ``test=idle``, the same step, with IN data left in a slot before the reset. An IN
       to it must get NAK, and the scoreboard fails the run on any IN data sent before the reset.
       No bench step has an IN frame on the link when the bus reset comes.
   * - 32
     - With a fixed age of about 1.1 ms, prefetched data of an interrupt endpoint that the host
       polls slowly (a high-speed hub at up to 256 ms) is freed and lost whenever another endpoint
       of the port asks for a general slot in between.
     - high
     - Slot 0 is stale after ``SLOT0_AGE_TICKS`` (2) ticks without a read, and slots 1 to 3 after
       ``SLOT_AGE`` ticks. ``SLOT_AGE`` is a register at ``0x034`` with ticks of 65,536
       ``utmi_clk`` cycles (1.09 ms), reset value 255 (about 278 ms) and 0 for never, written only
       while ``ENABLE`` is 0. The age restarts at each fill and each IN read, and a stale slot is
       freed only by an IN of its class that finds no filled slot for its own endpoint.
     - Bench run ``test=idle``, step ``idle_slot_ageing`` on ports 2 and 3 with ``SLOT_AGE`` 1.
       The new data must arrive no sooner than 2 ticks (slot 0) or 1 tick (slots 1 to 3) after the
       unread data was sent, and no later than one tick more. No bench step runs with the reset
       value or 0, or polls an interrupt endpoint slowly.
   * - 33
     - The queue holds four packets and a SETUP takes an endpoint-0 credit even without one, so
       four SETUPs queued while the far device holds its endpoint-0 slot take the proxy's counter
       to -4, below the -2 that the plan allowed.
     - low
     - The proxy's credit counters are 4-bit signed, the endpoint-0 counter can reach -4, and OUT
       and PING need it above 0. The tunnel reads the endpoint-0 differences of its queued and told
       counts against the peer's count as signed.
     - Bench run ``test=credits``, step ``credits_endpoint0`` on every port. With the far device
       holding its endpoint-0 slot, OUT and PING to endpoint 0 get NAK, four more SETUPs are
       answered ACK (credit -4) and a fifth gets no answer, and all five SETUPs arrive once the
       slot is free.
