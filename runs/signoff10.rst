Signoff-10: the ECO gate and the tree builder of c6d8f8a, full run
=================================================================

Signoff-10 is ``make signoff NUM_THREADS=11 RECORD=1`` from a clean checkout of c6d8f8a with an
empty build folder, started at 02:13 (UTC, 2026-12-28) and uninterrupted; the flow reached GDS at
04:33 and the sign-off command ended at 05:47. Its RTL is signoff-9's (5f7a717's). Two flow
changes came from signoff-9's misses (:doc:`signoff9`):

- The ECO rounds run each repair only on the kind of miss that their own extraction shows
  (``flow/eco.tcl``), so that a round with no setup miss does no setup repair on wire-load models.
- The tree builder caps the pads at 2.55 ns, lifts early subtrees into a 0.42 ns window below the
  cap, keeps lone registers within 80 um of their leaf buffer, and puts tree nets that spread over
  500 um on the trunk rule (``flow/cts.tcl``, :doc:`clock_trees`).

Every item of every check that the sign-off command ran passed, but its verdict is SIGNOFF FAIL:
``signoff/pending`` of c6d8f8a still held the rows for signoff-9's setup and clock-slew misses, and
the command fails a pending row under which nothing fails ("nothing fails under the pending row
istres_utr:slack: remove the row", the same for ``clocks``). Of the own checks, the clock report
missed one target, ``utmi_clk`` skew 0.682 ns against 0.6 (and ``test_clk`` in ``shift``, the same
sinks). Idle power is 16.6% of full load. Signoff-10 is therefore not a run of record for a
release, and ``runs/signoff.csv`` was not taken from it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 57,177 cells (sign-off counts 57,169), 15,429 flops
   * - Floorplan
     - 56.16% in the frozen outline
   * - Placement
     - ``core_clk`` -0.012 ns, every other clock met
   * - Clock trees
     - target 2.35 ns, not raised; 104 tree nets over 500 um on the trunk
       rule; 21 pads in front of 9 early subtrees; all 15,441 sinks 2.165 to 2.592 ns (skew
       0.426 ns) and slowest clock edge 0.103 ns at the tree stage; ``core_clk`` -0.073 ns
   * - Global route
     - 0 overflow; setup and hold met on the estimate at both corners
   * - Detailed route
     - 0 router violations, 0 antenna nets
   * - ECO, func round
     - nothing missed on timing before it; 174 slew or capacitance items over the flow's limit and
       six macro outputs near their limit; electrical repair ran, six macro outputs buffered, no
       setup or hold repair; nothing missed after it
   * - ECO, shift round
     - hold -0.130 ns slow (6 endpoints) and -0.035 ns fast (18) before it, met after it
   * - ECO, last func and shift rounds
     - one setup endpoint at -0.456 ns before the last func round (after the shift round's hold
       buffers), met after it; the last shift round found nothing to repair
   * - Finish
     - setup and hold met on the flow's extraction at both corners, every clock

The placement, tree and global route figures are the same as tree-10's on the same placement
(:doc:`runs`), to the last digit.

Sign-off
--------

.. code-block:: none

   FAIL  slack        42 of 43 items passed, 273 s
           fail pending/*: nothing fails under the pending row istres_utr:slack: remove the row
   FAIL  clocks       22 of 23 items passed, 546 s
           fail pending/*: nothing fails under the pending row istres_utr:clocks: remove the row
   PASS  drc          ran 862 KLayout rules, 0 violations, 3,292 s
   figures: ... synth_cells=57169 cell_area_um2=1.6246e+06 wire_length_um=5.5274e+06 power_mw=53.99
            setup_slack_ns=0.041743 hold_slack_ns=0.063062
   SIGNOFF FAIL istres_utr (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Design, size, placement, structure, grid, antenna, equiv, crossings (16 of 16), parasitics,
electrical (19 of 19), corners, coverage (99.33% of lines, 98.98% of branches), macros, bench (19 of
19), constrained, exceptions, sdc, routing, power, gatesim, mutants (26 of 30, 17 of 20 control),
ir, lvs, rtl, drc and goals passed. ``lock`` was not applicable because the checkout was outside
the project's folder, with nothing beside it to compare.

The worst paths as sign-off timed them:

.. code-block:: none

   setup/func/slow_1p08V_125C   +0.042 ns  hreset_n to u_reg_block.u_core_reset.u_level_sync.sync_stage1/D
   hold/func/fast_1p32V_m40C    +0.063 ns  u_tunnel1.u_receive.pref_addr[7]/Q to u_prefetch_buf1.u_macro/A_ADDR[7]
   hold/func/slow_1p08V_125C    +0.226 ns  u_receiver.u_receive_fifo.storage[716]/Q to u_receiver.u_aligner.word[7]/SCD
   hold/shift/slow_1p08V_125C   +0.101 ns  u_reg_block.u_crc.src_gray[1]/Q to u_reg_block.u_crc.u_gray_sync.sync_stage1[1]/D
   slew/func/typ_1p20V_25C      54.183 ps (at most 150), u_ingress_fifo3.storage[1038]/CLK; 0 of 15429 pins over
   capacitance/func/slow        57.13 fF (at most 64), u_prefetch_buf2.u_macro/B_DOUT[22]

Signoff-9's setup miss (-1.986 ns behind the slices' shared reset half) is gone with the ECO
gate: the routed database before the rounds had +0.732 ns on that path on signoff-9 as well (read
once on signoff-9's ``4_route.odb`` with the flow's extraction and ``constraints/func.sdc``), so
the RTL change proposed there (a level synchronizer per slice) was not made. The worst clock pin slew fell from 154.42 to
54.18 ps.

Power
-----

``make power-ratio`` on the final netlist with the flow's typical SPEF:

.. code-block:: none

   run                 window ns annotated sequential  combinat.    clock    macro std cells  mW
   idle          28132-58132        100.0%      3.914      0.022    4.623    0.003     8.558
   workload      28241-87021        100.0%     28.533      4.963   18.197    3.222    51.690
   power_ratio: idle is 16.6% of full-load standard-cell power, limit 18%

Every domain was within its budget (``scripts/power_budget.toml``).

.. list-table::
   :header-rows: 1

   * - Domain, mW
     - Idle, signoff-8
     - Idle, signoff-9
     - Idle, signoff-10
     - Full, signoff-8
     - Full, signoff-9
     - Full, signoff-10
   * - ``core_clk`` trunk and free flops
     - 4.714
     - 4.030
     - 3.934
     - 4.567
     - 3.926
     - 3.825
   * - ``core_clk`` regions
     - 0.019
     - 0.019
     - 0.019
     - 33.253
     - 33.570
     - 33.417
   * - ``utmi_clk``
     - 2.156
     - 1.963
     - 1.919
     - 9.502
     - 9.387
     - 9.268
   * - ``link_rx_clk``
     - 1.254
     - 1.174
     - 1.167
     - 3.424
     - 3.344
     - 3.332
   * - ``link_tx_clk``
     - 1.070
     - 1.071
     - 1.014
     - 1.303
     - 1.305
     - 1.247
   * - ``hclk``
     - 1.268
     - 0.509
     - 0.505
     - 1.290
     - 0.608
     - 0.603
   * - total
     - 10.481
     - 8.766
     - 8.558
     - 53.335
     - 52.137
     - 51.690

The sign-off power check read 53.99 mW over the workload's load window, SRAMs included.

Own checks
----------

.. code-block:: none

   scan-flush             pass      80 s
   xcheck                 pass       2 s
   power-ratio            pass    2337 s
   count-topmetal2        pass       3 s
   check-reset-domains    pass       4 s
   clock-gates            pass     970 s
   gate-dual              pass      90 s
   check-handoff          pass     694 s
   check-floorplan        pass       6 s
   clock-report           FAIL     144 s

The clock report on the routed database:

.. code-block:: none

   corner clock        registers  insertion   earliest      skew
   slow   core_clk          6497      2.604      2.082     0.522
   slow   hclk               537      2.588      2.334     0.255
   slow   link_rx_clk       1237      2.488      2.107     0.381
   slow   link_tx_clk        117      2.257      2.153     0.105
   slow   utmi_clk          7053      2.644      1.962     0.682  FAIL
   fast   utmi_clk          7053      1.234      0.817     0.417
   slow utmi_clk: latest u_free_fifo3.wr_gray[2]/CLK, earliest u_proxy2.u_packer.babble/CLK
   gate             slow       fast
   spread          0.094      0.057
   core_clk flops behind a regional gate: 6155 of 6489, 94.9%
   slow   test_clk         15441      2.644      1.962     0.682  FAIL

Insertion is within 2.7 ns on every clock, and ``core_clk`` skew fell from 0.600 to 0.522 ns.
The ``utmi_clk`` miss is at its early end. A one-off OpenROAD script, not committed, read every
clock pin's arrival at the slow corner on the routed database with the run's own SPEF, and its
driver, and found 129 sinks earlier
than 2.044 ns, the latest sink less 0.6 ns: 118 of them are the registers beside
``u_proxy2.u_cg_proxy``, the proxy 2 gate in the pad band, on 15 leaf buffers below one level
buffer of its tree. The tree stage had put that group's earliest sink at 2.168 ns on
global-route parasitics, and the same sink, ``u_proxy2.u_packer.babble``, read 2.080 ns on
signoff-9's routed database against 2.234 at its tree stage, so this part of the tree is about
0.15 to 0.2 ns faster routed than the global-route estimate gives it, and the window's lift,
judged on that estimate, fell short.

The trunk record (``scripts/trunk_record.tcl`` of a later commit, which tells the trunk from the
tree nets on the same rule, on this run's ``final.odb``): 28 trunk nets and 14 branches, 98.6 to
98.9% of the wire to each regional gate on Metal4 and Metal5 (the link gate's branch 98.8%,
81.4% on signoff-8), 98.7 to 99.4% to the ``utmi_clk`` proxy gates and slice taps; 104 tree nets
below the taps on the same rule.

Against signoff-8 and signoff-9
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-9
     - signoff-10
   * - Sign-off verdict
     - PASS
     - FAIL (slack, clocks)
     - FAIL (two stale pending rows; every item passed)
   * - Setup, slow corner (sign-off)
     - +0.215 ns
     - -1.986 ns, 87 endpoints
     - +0.042 ns
   * - Hold (sign-off)
     - +0.061 ns
     - +0.057 ns
     - +0.063 ns
   * - Clock pin slew at typical
     - 114.3 ps
     - 154.4 ps
     - 54.2 ps
   * - Insertion, ``core_clk`` and ``utmi_clk``, slow (routed)
     - 2.649 and 2.611 ns
     - 2.703 and 2.824 ns
     - 2.604 and 2.644 ns
   * - Skew, ``core_clk`` and ``utmi_clk``, slow (routed)
     - 0.402 and 0.497 ns
     - 0.600 and 0.876 ns
     - 0.522 and 0.682 ns
   * - ``test_clk`` skew in ``shift``, slow
     - 0.556 ns
     - 0.876 ns
     - 0.682 ns
   * - Regional gate spread, slow
     - 97 ps
     - 114 ps
     - 94 ps
   * - Idle power against full load
     - 19.7%
     - 16.8%
     - 16.6%
   * - Cells, flops
     - 57,607, 15,759
     - 57,177, 15,429
     - 57,177, 15,429

.. image:: pictures/signoff10.png

The picture is signoff-10's routed layout (``final.png`` of its finish stage, reduced to 900 pixels
wide with 256 colours, TopMetal1 hidden).

Next
----

- ``signoff/pending`` loses the rows for sign-off's ``slack`` and ``clocks``, as the command asks.
- The ``utmi_clk`` skew: the early subtrees are lifted on global-route parasitics, which read the
  proxy trees 0.15 to 0.2 ns slower than the routed database does. A scripted clock round on the
  routed database, after the ECO rounds and on the same extraction, can put pads in front of the
  subtrees that arrive before the window (here one level buffer of the proxy 2 gate's tree, about
  one pad), with the cap on the latest sink kept.
- Then a run of record from a clean checkout, and release 1.1.

What failed or went unchecked
-----------------------------

- Sign-off's verdict (stale pending rows) and the own clock report's ``utmi_clk`` and ``test_clk``
  skew, above. ``runs/signoff.csv`` was not taken from this run, and ``signoff run --release`` was
  not run on it.
- The ECO rounds' electrical count includes slews at output ports and their feed buffers that
  stand in every run (up to 1.9 ns against the flow's 1.0 ns on ``utmi2_xcvr_select[0]``, which
  sign-off's electrical check does not count against the port), so the func rounds still ran
  their electrical repair on wire-load models. It added no miss here, but the gate does not keep
  that repair out as it keeps out setup and hold repair.
- The routed-versus-estimate drift of the proxy trees is read from two sinks and one tree; the
  other trees were not compared stage by stage.
