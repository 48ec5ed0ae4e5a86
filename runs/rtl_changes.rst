RTL changes after freeze
========================

The RTL was frozen at 63b2133 and signed off in part by signoff-5. The changes below were made
after that, each for a figure of a run or a finding of the design review, and together, so that
synthesis and placement run once on the new RTL. Each row names the record with the figures.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Change
     - Reason
     - Record
   * - Clock gates of the proxies (``u_proxyN.u_cg_proxy``), the receiver's write side
       (``u_receiver.u_cg_receiver``) and the register block (``u_reg_block.u_cg_bus``), closed in
       idle, test enable on ``scan_en``
     - Signoff-5's idle standard-cell power was 36.2% of full load (26.455 of 73.163 mW), 17.736 mW
       of it in the clock network, against at most 18%. Design review row 18: gates that open only
       on writes cannot reach the target.
     - :doc:`power_breakdown` (power-1, the breakdown by domain and unit and the budget),
       :doc:`clock_gates` (synth-gates)
   * - The register block's gate also opens on a completed status handshake, a count update and an
       interrupt event
     - Design review row 22: a link loss on an idle bus would leave ``ahb_irq`` low.
     - :doc:`clock_gates`; bench run ``test=idle`` (link loss with no AHB traffic)
   * - Row gates on every word of the ingress, slot-free, receive and notice FIFO storage
     - The plan's area recovery and power. The ingress and receive rows were already gated by
       synthesis in signoff-5, so they change nothing there; the slot-free and notice rows are new.
       The notice rows are made for their 6,100 um2 (floorplan 57.11% without them).
     - :doc:`fifo_storage` (synth-4), the Power section of the specification
   * - Registered one-hot read selects next to the storage, two copies in the ingress FIFOs and one in
       the transmit and receive FIFOs
     - Signoff-5's worst setup path, ``u_ingress_fifo3.rd_binary[0]`` to
       ``u_tunnel3.u_ingress.buffer_data[28]`` at -2.261 ns, through the pointer's fanout buffers
       and the 32-way read multiplexer, in the cells where the router stalled.
     - :doc:`fifo_storage`
   * - One ``crossing_reset`` pair per port slice (``u_sliceN_utmi_reset``, ``u_sliceN_core_reset``)
       for its ingress, notice and slot-free FIFOs, in place of one pair per FIFO
     - Signoff-5 placed at 57.74% against 56% within a point inside the frozen outline, and the
       always-on handshakes drew 6.1 mW at both loads (power-1).
     - :doc:`fifo_storage`, wrappers section of the specification
   * - ``packet_mux`` ends an open ``thru_in_`` frame after 192 core cycles without a word, with a
       complemented CRC, counted in ``THRU_TRUNCATED``, and drops words up to the next
       ``thru_in_last``; an open through frame keeps ``u_cg_link`` open
     - Design review row 19: a neighbour that stops in mid-frame would leave the link in mid-frame
       with ``u_cg_link`` shut.
     - :doc:`clock_gates`; bench run ``test=thru_stop``
   * - Synthesis infers enable gates below the gates of the RTL
     - The first synthesis of the gated RTL gave 67,472 cells, over the ceiling of 64,000.
     - :doc:`clock_gates`

The area came back in steps, each read at floorplan with ``check-floorplan`` (at most 57%):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Utilization
   * - synth-5 (a18433e)
     - row gates, five select copies cut to two in the ingress and one in the transmit and receive
       FIFOs, notice row gates on
     - 57,936
     - 56.95% (floorplan log; 57.11% without the notice row gates)
   * - synth-6 (f9f5e4e)
     - through source after every tunnel frame, proxy gate over its slice
     - 57,829
     - 57.02%
   * - (5440751, reverted)
     - transmit and receive FIFOs back on the pointer's multiplexer
     - 58,981
     - 57.23%
   * - synth-7 (d4224a2)
     - one ingress select register
     - 57,565
     - 56.81%

Synth-7 is the RTL of record: 57,565 cells, 15,757 flops and 1,145,938 um2 of standard cells,
against the corrected plan of about 61,600 cells and the ceiling of 64,000.

Cut frame after link_tx_rst_n
-----------------------------

The last step of ``test=reset_sweep`` starts ``link_tx_rst_n`` in 24 steps of 8 ns from the offer
of a 64-word through frame. From 48 ns on, the run stopped at 2a7b78f with:

.. code-block:: text

   [984009000] reset_sweep: link_tx_rst_n 48 ns after the offer
   [984293000] BENCH FAIL: frame word a9fedfda on pcs_tx with no start word

The transmit FIFO dropped only the words that came while its reset handshake blocked the write
side. While blocked, ``free_words`` is 0, so the mux held the through frame, and once the handshake
was over it sent the rest, which the framer wrote without a start flag. The PCS side then sent
those words with no start word ahead of them. The framer section of the specification asks for
the whole rest of the frame to be dropped.

We now keep two flags in the framer on the link region's clock. ``frame_open`` is set by a word
from the mux and cleared by the frame's last FIFO word (a through frame's last word, a tunnel
frame's CRC word or the cut word). ``discarding`` is set when the FIFO is blocked (its new output
``wr_blocked``) while a frame is open or a word is offered, and it suppresses every write up to
and including that last word. The mux, ``free_words``, ``framer_ready``, ``busy`` and
``frame_sent`` are unchanged, so the through port and the ``u_cg_link`` flags behave as before.
Neither flag can change while no frame is open, and while one is open the mux keeps the link
region running, so the gate needs no new flag.

.. list-table::
   :header-rows: 1

   * - Check
     - 2a7b78f
     - After the change
   * - ``--only lock,design,bench`` (``build/s_bench``)
     - bench fails on ``test=reset_sweep``
     - 19 of 19 runs pass, 173 s
   * - ``make clock-gates NUM_THREADS=3``
     - not run here
     - CLOCK GATES PASS, 46 steps, 47 quiet windows, 18 min 11 s
   * - ``make gate-dual``
     - not run here
     - GATE-DUAL PASS, 0 cycles differ on every seed, 2 min 1 s
   * - ``--only lock,design,bench,coverage,mutants`` (``build/s_mut``)
     - coverage and mutants stop, since the bench fails
     - mutants 27 of 30 general and 17 of 20 control, coverage 99.33% of lines and 98.98% of
       branches, 14 min 20 s

When the change was made, no bench step cut a tunnel frame this way. Since 7252c91 a step of
``test=reset_sweep`` does, and it fails with the drop removed (Resets in :doc:`../doc/verification`).
``TX_FRAMES`` still counts a frame that was dropped.

Power recovery after signoff-8
------------------------------

Signoff-8, the run of record of release 1.0, missed one target: idle standard-cell power was 19.7%
of full load against at most 18% (:doc:`signoff8`). Its breakdown by cause
(:doc:`power_causes`) showed that the reset handshakes do no work in idle and still hold 494 free
flops, and the specification's Power section (Idle power after signoff-8) plans the changes below
from it. The design review of that plan added rows 23 to 27 of :doc:`../doc/design_review`.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - ``crossing_reset`` keeps one ``cleared_q`` and one ``wake`` per local clock (parameter
       ``LOCALS``), and ``holding`` waits for all of them
     - One half can then serve crossings whose pointers run on several gated clocks.
     - Bench, ``make gate-dual``
   * - One handshake pair for the four port slices (``u_slice_utmi_reset``,
       ``u_slice_core_reset``) in place of four
     - 81 free flops, about 0.51 mW at both loads
     - Bench (``test=reset_sweep``), ``make gate-dual``
   * - In the register block one pair between ``hclk`` and ``core_clk`` and one between ``hclk``
       and ``utmi_clk`` in place of 13 pairs; ``event_crossing`` and ``handshake_sync`` take
       ``clear`` and ``block`` from them; the ``core_clk`` half wakes the six regions
       (``reset_wake``)
     - 256 free flops, about 1.39 mW
     - Bench, ``make gate-dual`` (regions gated, a case without ``reset_wake``)
   * - The event copies (``dst_binary_q``) and stages three and four of the event synchronizers on
       ``clk_bus``; ``u_cg_bus`` opens on a stage difference and while either ``hclk`` half
       clears
     - 108 free flops, about 0.36 mW
     - Bench (``test=idle``, counters), ``make gate-dual`` (cases without each flag)
   * - The transmit FIFO's ``core_clk`` half wakes the link region (``wr_reset_wake`` through
       ``framer``)
     - Design review row 23
     - Bench (``test=reset_sweep``)
