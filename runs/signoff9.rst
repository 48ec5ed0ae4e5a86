Signoff-9: the shared reset handshakes, full run
================================================

Signoff-9 is ``make signoff NUM_THREADS=11 RECORD=1`` from a clean checkout of 2e894be with an
empty build folder, started at 21:08 (UTC, 2026-12-27) and uninterrupted. It is the first full run
of the power recovery planned in the specification (Power, Idle power after signoff-8): one reset
handshake pair per pair of clocks, and the event copies and later event synchronizer stages on the
register-block gate. It measured the idle power at 16.8% of full load on the extracted final
layout, under the 18% target, but the sign-off command gave SIGNOFF FAIL on setup slack and on one
clock pin's slew, so it is not a run of record for a release.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 57,177 cells, 15,429 flops (330 fewer than signoff-8)
   * - Floorplan
     - 56.16% in the frozen outline
   * - Placement
     - ``core_clk`` -0.012 ns, every other clock met
   * - Clock trees
     - target 2.35 ns, not raised; ``core_clk`` 2.182 to 2.696 ns (skew 0.514), all sinks 2.031
       to 2.708 ns (0.677) at the tree stage
   * - Global route
     - 0 overflow; ``core_clk`` -0.034 ns on the estimate, hold met
   * - Detailed route
     - 0 router violations, 0 antenna nets
   * - ECO, func round
     - nothing missed before it; ten macro outputs buffered; -1.344 ns setup at the slow corner on
       230 endpoints after it (the round's own extraction)
   * - ECO, shift round
     - hold -0.095 ns slow (6 endpoints) and -0.103 ns fast (15) before it, met after it
   * - ECO, last func and shift rounds
     - -1.344 ns before, -2.143 ns on 111 endpoints after; the last shift round found nothing to
       repair

The placement, clock tree and global route figures are the same as power-9's
(:doc:`power_recovery`), to the last digit.

Sign-off
--------

.. code-block:: none

   FAIL  slack        41 of 42 items passed, 303 s
           fail setup/func/slow_1p08V_125C: -1.9855 ns (at least 0), u_slice_core_reset.u_level_sync.sync_stage2/Q to u_tunnel3.notice_data[18]/D; 87 of 31533 endpoints miss, by 88.26 ns in all
   FAIL  clocks       20 of 22 items passed, 605 s
           fail slew/func/typ_1p20V_25C: 154.42 ps (at most 150), u_free_fifo3.u_wr_gray_sync.sync_stage1[1]/CLK; 1 of 15429 pins over
           fail slew/shift/typ_1p20V_25C: 154.42 ps (at most 150), u_free_fifo3.u_wr_gray_sync.sync_stage1[1]/CLK; 1 of 15429 pins over

.. code-block:: none

   figures: ... synth_cells=57169 cell_area_um2=1.6243e+06 wire_length_um=5.5211e+06 power_mw=54.427 setup_slack_ns=-1.9855 hold_slack_ns=0.056522
   SIGNOFF FAIL istres_utr (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Design, size, structure, antenna, equiv, placement, grid, parasitics, electrical, corners,
crossings (16 of 16 with the shared pairs), bench, coverage, macros, routing, constrained,
exceptions, sdc, gatesim, power, mutants, LVS, IR, rtl, DRC (3 of 3, 3,099 s) and goals passed.
Hold was met at +0.057 ns. The power check now averages the workload's load window, as the
configuration of 2e894be asks, and reads 54.427 mW with the SRAMs, against 55.359 mW of the own
breakdown (52.137 mW of standard cells and 3.222 mW of SRAM); on signoff-8 it averaged the whole
run and read 38.05 mW (:doc:`power_causes`).

Every failing endpoint starts at the level synchronizer of the slices' shared ``core_clk`` half.
Its ``clear`` now reaches the FIFOs and tunnels of all four slices, about 2 mm apart, where each
slice had a half of its own beside it. On the routed database before the ECO rounds (``4_route``,
extracted by the flow as sign-off does) no endpoint missed setup. The ECO func round's electrical
repair and setup repair ran on wire-load models (``EST-0027``, no estimated parasitics after the
detailed route), and on this long net they put ``sg13g2_buf_1`` cells in front of 234 fF:

.. code-block:: none

     4  235.8614    0.3168    0.3392    5.7071 v fanout18583/X (sg13g2_buf_4)
     5   79.9336    0.4150    0.5204    6.2274 v fanout18717/X (sg13g2_buf_1)
     2  234.4377    1.2084    1.0583    7.7540 v wire18720/X (sg13g2_buf_1)
     2   97.0057    0.5043    0.8379    8.5919 v wire18719/X (sg13g2_buf_1)

The round's own setup repair saw one violating endpoint for the same reason, so the last func round
could not mend what the first had done, and made it worse. The clock pin slew miss is at a free
``core_clk`` synchronizer of the slot-free FIFO of slice 3; its cause was not looked into.

Power
-----

``make power-ratio`` on the final netlist with the flow's typical SPEF:

.. code-block:: none

   run                 window ns annotated sequential  combinat.    clock    macro std cells  mW
   idle          28132-58132        100.0%      3.914      0.022    4.831    0.003     8.766
   workload      28241-87021        100.0%     28.537      4.979   18.623    3.222    52.137
   power_ratio: idle is 16.8% of full-load standard-cell power, limit 18%
   power_domains: idle core_clk/trunk: 4.030 mW over its budget of 3.4 mW
   power_domains: full core_clk/trunk: 3.926 mW over its budget of 3.4 mW

The ratio meets the target. The check failed on the domain budget of 2e894be, which still held the
``core_clk`` trunk to 3.4 mW. The budget was set again from power-9's estimate after this run had
started (5ff2702, 4.3 mW idle and 4.2 mW at full load for the trunk), and every figure below is
within it.

.. list-table::
   :header-rows: 1

   * - Domain, mW
     - Idle, signoff-8
     - Idle, signoff-9
     - Full, signoff-8
     - Full, signoff-9
   * - ``core_clk`` trunk and free flops
     - 4.714
     - 4.030
     - 4.567
     - 3.926
   * - ``core_clk`` regions
     - 0.019
     - 0.019
     - 33.253
     - 33.570
   * - ``utmi_clk``
     - 2.156
     - 1.963
     - 9.502
     - 9.387
   * - ``link_rx_clk``
     - 1.254
     - 1.174
     - 3.424
     - 3.344
   * - ``link_tx_clk``
     - 1.070
     - 1.071
     - 1.303
     - 1.305
   * - ``hclk``
     - 1.268
     - 0.509
     - 1.290
     - 0.608
   * - total
     - 10.481
     - 8.766
     - 53.335
     - 52.137

Idle fell by 1.72 mW and full load by 1.20 mW, so the ratio went from 19.7% to 16.8%. The plan
expected 2.26 mW (1.40 mW on the flops' own power alone) and 16.1%. The global-route estimate of
power-9 read 16.8% as well.

Own checks
----------

.. code-block:: none

   scan-flush             pass      95 s
   xcheck                 pass       2 s
   power-ratio            FAIL    2311 s
   count-topmetal2        pass       3 s
   check-reset-domains    pass       1 s
   clock-gates            pass     926 s
   gate-dual              pass      89 s
   check-handoff          pass     652 s
   check-floorplan        pass       6 s
   clock-report           FAIL     148 s

The clock report on the routed database missed four targets in ``func`` and two in ``shift``:

.. code-block:: none

   corner clock        registers  insertion   earliest      skew
   slow   core_clk          6497      2.703      2.103     0.600  FAIL  FAIL
   slow   hclk               537      2.508      2.225     0.283
   slow   link_rx_clk       1237      2.377      1.997     0.380
   slow   link_tx_clk        117      2.389      2.094     0.294
   slow   utmi_clk          7053      2.824      1.948     0.876  FAIL  FAIL
   slow core_clk: latest u_tunnel1.u_ingress.buffer_data[14]/CLK, earliest u_slice_core_reset.g_local[2].cleared_q/CLK
   slow utmi_clk: latest u_free_fifo3.storage[1]/CLK, earliest u_proxy3.queue_count_q[0]/CLK
   slow   test_clk         15441      2.824      1.948     0.876  FAIL  FAIL
   core_clk flops behind a regional gate: 6155 of 6489, 94.9%

The regional gates arrived within 114 ps (slow) and 70 ps (fast). ``core_clk`` is 3 ps over the
insertion limit and at the skew limit. The ``utmi_clk`` miss is the slot-free FIFO of slice 3: its
storage is the latest sink, and a ``core_clk`` synchronizer of the same FIFO has the one clock pin
over the slew limit. At the tree stage the target stayed at 2.35 ns, so the shallow groups sat
about 0.16 ns lower than on signoff-8 while the deep gated subtrees did not, which is where the
skew grew (:doc:`power_recovery`).

Against signoff-8
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-9
   * - Sign-off verdict
     - PASS
     - FAIL (slack, clocks)
   * - Setup at the slow corner (sign-off)
     - +0.215 ns
     - -1.986 ns, 87 endpoints
   * - Clock pin slew at typical
     - 114.3 ps
     - 154.4 ps on one pin
   * - Insertion and skew, ``core_clk`` and ``utmi_clk``, slow (routed)
     - 2.649 and 2.611 ns; 0.402 and 0.497 ns
     - 2.703 and 2.824 ns; 0.600 and 0.876 ns
   * - ``test_clk`` skew in ``shift``, slow
     - 0.556 ns
     - 0.876 ns
   * - Tree stage, ``core_clk`` and all sinks, slow
     - skew 0.267 and 0.689 ns
     - skew 0.514 and 0.677 ns
   * - Idle power against full load
     - 19.7%
     - 16.8%
   * - Cells, flops
     - 57,607, 15,759
     - 57,177, 15,429

.. image:: pictures/signoff9.png

The picture is signoff-9's routed layout (``final.png`` of its finish stage, reduced to 900 pixels
wide, TopMetal1 hidden).

Next
----

- The slices' shared half must not drive all four slices from one place. Each slice can keep its
  own two-stage level synchronizer and block beside it, and share only the clearing and holding
  synchronizers and flags, which change slowly.
- The ECO rounds' repairs must see the extracted parasitics, or be skipped when the round's own
  extraction shows nothing to repair, so that they cannot add a miss.
- The clock trees: at a 2.35 ns target the gated subtrees that are late by their depth set the
  skew; a tree at 2.5 ns on the same placement brought ``core_clk`` to 0.358 ns at the tree stage
  (:doc:`power_recovery`), but its latest sink was at 2.841 ns there, so the deep subtrees under
  the proxy gates (slot-free and ingress FIFO rows) need a tree of their own nearer their sinks
  before the target can rise.

What failed or went unchecked
-----------------------------

- Sign-off slack and clocks, and the own clock report, above. ``runs/signoff.csv`` was not taken
  from this run.
- ``make power-ratio`` failed on the old domain budget; the ratio itself passed.
