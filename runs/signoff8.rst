Signoff-8: the run of record
============================

Signoff-8 is ``make signoff NUM_THREADS=11 RECORD=1`` from a clean checkout of 9c07782 with an
empty build folder and no database copied in. It ran without a stop from 10:32 to 14:42 (UTC,
2026-12-27), the sign-off command beside the own checks. It is the run of record, and every figure
below names it. The sign-off command gave SIGNOFF PASS in both modes at every corner, and
``signoff run --release`` on the same build gave SIGNOFF PASS with the release bars. Of the
targets that the command does not measure, one is missed: idle power, 19.7% of full load against
18%. The ``test_clk`` skew in ``shift``, missed on signoff-7, is met (0.556 ns against 0.6).

Signoff-8 differs from signoff-7 only in the ECO rounds: each round routes every double-width trunk
net again from its guides, and a func round buffers every macro output whose net is over 90% of
the macro's capacitance limit. Synthesis, floorplan, placement, the clock trees, global and
detailed routing are the same, and their figures equal signoff-7's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (11 threads)
   * - Synthesis
     - 57,607 cells (sign-off's count, ``EP_CONTEXTS`` = 8)
     - 2 min
   * - Floorplan
     - 56.70% utilization in the frozen outline (2489.76 x 1659.84 um)
     - under 1 min
   * - Placement
     - core_clk +0.005 ns, every clock met
     - 31 min
   * - Clock trees
     - target 2.512 ns, as on signoff-7
     - 24 min
   * - Global route
     - 0 overflow, hold met
     - 6 min
   * - Detailed route
     - 33,721, 9,599, 8,175, 124, 1, 1, 0 violations; three antenna rounds, 0 antenna nets
     - 43 min
   * - ECO, func round
     - hold -0.047 ns slow (4 endpoints) and -0.039 ns fast (14) before it; six macro outputs
       buffered (``u_prefetch_buf1`` ``B_DOUT[22]``, ``[26]``, ``[27]``, ``[29]``, ``[31]`` at 63.4
       to 75.0 fF, ``u_retx_buf2`` ``A_DOUT[14]`` at 61.1 fF, the round's own extraction); 381 nets
       and the 28 trunk nets routed again, 0 violations, 0 antenna nets; setup and hold met
     - 25 min
   * - ECO, shift round
     - hold -0.054 ns slow (21 endpoints) and -0.070 ns fast (33) before it; 180 nets and the
       trunk nets routed again, 0 violations; met after it
     - 10 min
   * - ECO, last func and shift rounds
     - nothing missed before them; 26 nets and the trunk nets routed again, 0 violations; the
       last shift round found nothing to repair
     - 15 min
   * - Finish, GDS, SDC
     - setup and hold met at slow and fast on every clock (the flow's extraction)
     - 3 min

No ECO round stopped the router, so the reroute after a stop was not needed.

Sign-off
--------

``signoff run`` in ``make signoff`` (11 cores, beside the own checks, 69 minutes, most of it drc):

.. code-block:: none

   PASS  design       14 of 14      PASS  size          2 of 2       PASS  placement     3 of 3
   PASS  structure     7 of 7       PASS  antenna       1 of 1       PASS  equiv         6 of 6
   PASS  crossings    16 of 16      PASS  bench        19 of 19      PASS  parasitics    3 of 3
   PASS  electrical   19 of 19      PASS  slack        42 of 42      PASS  corners      12 of 12
   PASS  grid          7 of 7       PASS  coverage      3 of 3       PASS  routing       6 of 6
   PASS  power         7 of 7       PASS  macros       11 of 11      PASS  clocks       22 of 22
   PASS  constrained  19 of 19      PASS  exceptions    3 of 3       PASS  sdc          24 of 24
   PASS  gatesim      24 of 24      PASS  mutants       2 of 2       PASS  ir            2 of 2
   PASS  lvs          11 of 11      PASS  rtl           6 of 6       PASS  drc           3 of 3
   PASS  goals         2 of 2
   figures: bench_frame_cycles=134 bench_thru_out_ready_low_max=12 bench_thru_in_ready_low_max=159
   synth_cells=57607 die_area_um2=4.1326e+06 cell_area_um2=1.6279e+06 wire_length_um=5.3129e+06
   power_mw=38.05 period_ns=8.695 setup_slack_ns=0.21544 hold_slack_ns=0.061422
   SIGNOFF PASS istres_utr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``RECORD=1`` wrote ``runs/signoff.csv`` from this run. The mutants were 27 of 30 and 17 of 20
caught, coverage 99.33% of lines and 98.98% of branches, IR drop 0.053% on VDD and 0.055% on VSS,
routing 0 opens of 78,200 signal nets, LVS 220,082 instances and 78,330 nets compared, drc 862
rules run with no marker. The drc check notes that density was not checked.

The worst paths of the slack check:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func, slow
     - +0.215 ns
     - ``thru_in_data[3]`` to ``u_through_path.u_in_west.out_data[3]/D``
   * - hold, func, fast
     - +0.061 ns
     - ``u_tunnel2.u_transmit.retx_wdata[17]/Q`` to ``u_retx_buf2.u_macro/A_DIN[17]``
   * - hold, func, slow
     - +0.203 ns
     - ``u_reg_block.u_truncated.u_src_reset.cleared_q`` to ``holding`` in the same unit
   * - hold, shift, slow
     - +0.102 ns
     - ``u_reg_block.u_truncated.src_binary[2]`` to the first stage of its Gray synchronizer
   * - output hold, func, fast
     - +0.142 ns
     - ``u_framer.pcs_tx_data[29]/Q`` to ``pcs_tx_data[29]``

The largest clock pin slew at typical is 114.3 ps (``u_notice_fifo3.storage[83]/CLK``), the
largest capacitance 54.9 fF at ``u_prefetch_buf1.u_macro/B_DOUT[28]`` (limit 64 fF), and the
largest slew 0.484 ns at ``u_prefetch_buf3.u_macro/B_ADDR[1]`` (limit 0.595 ns), all at the slow
corner.

Release
-------

``signoff run signoff/istres_utr.toml --release -j 6 --out build/signoff/release`` ran on the same
build beside the run's own sign-off run, from 13:27 to 14:13:

.. code-block:: none

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS istres_utr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check of the run above passed again under the release bars. Its record check compared the
figures with ``runs/signoff.csv`` as committed at 9c07782 (signoff-7's figures), since signoff-8's
were written at the end of the run, after it: every figure was within the check's tolerance (setup
slack 0.215 against 0.115 ns, tolerance 0.174). It notes that the kit's extra rules were not run in
the release, for a design of over 10,000 cells; the run of record's drc ran them.

Own checks
----------

.. code-block:: none

   scan-flush             pass     104 s
   xcheck                 pass       2 s
   power-ratio            FAIL    2822 s
   count-topmetal2        pass       4 s
   check-reset-domains    pass       3 s
   clock-gates            pass    1107 s
   gate-dual              pass     107 s
   check-handoff          pass     834 s
   check-floorplan        pass       6 s
   clock-report           pass     168 s
   signoff-run            pass    4150 s

Every own check passed but the power ratio, so ``make signoff`` ended with an error after printing
the sign-off verdict. The scan flush traced and flushed all 15,759 flops on their ten chains, and
the clock gate probes checked 46 wake steps and 47 quiet windows on the 12 gates and the FIFO rows.

``make power-ratio`` on the final netlist with the flow's typical SPEF, from the bench's idle run
and sustained workload:

.. code-block:: none

   run                 window ns annotated sequential  combinat.    clock    macro std cells  mW
   idle          28132-58132        100.0%      5.247      0.021    5.213    0.003    10.481
   workload      28241-87021        100.0%     29.803      4.860   18.675    3.222    53.335
   power_ratio: idle is 19.7% of full-load standard-cell power, limit 18%
   power_domains: idle core_clk/trunk: 4.714 mW over its budget of 3.4 mW
   power_domains: idle hclk: 1.268 mW over its budget of 0.75 mW
   power_domains: full core_clk/trunk: 4.567 mW over its budget of 3.4 mW
   power_domains: full hclk: 1.290 mW over its budget of 0.8 mW

By clock domain, in mW of standard cells at the typical corner, against the specification's
budget (``scripts/power_budget.toml``), with SRAM power apart:

.. list-table::
   :header-rows: 1

   * - Domain
     - Idle
     - Idle budget
     - Full load
     - Full-load budget
     - SRAM, idle and full load
   * - ``core_clk`` trunk and ungated flops
     - 4.714
     - 3.4 (over)
     - 4.567
     - 3.4 (over)
     - 0, 0
   * - ``core_clk``, tunnels 0 to 3
     - 0.003 each
     - 0.02 each
     - 4.986, 4.571, 4.924, 4.500
     - 7.0 each
     - 0.001 each; 0.583, 0.553, 0.587, 0.547
   * - ``core_clk``, link
     - 0.006
     - 0.02
     - 11.900
     - 14.5
     - 0, 0
   * - ``core_clk``, register block
     - 0.001
     - 0.02
     - 2.372
     - 2.8
     - 0, 0
   * - ``utmi_clk``
     - 2.156
     - 2.9
     - 9.502
     - 15.3
     - 0.001, 0.953
   * - ``link_rx_clk``
     - 1.254
     - 2.8
     - 3.424
     - 5.6
     - 0, 0
   * - ``link_tx_clk``
     - 1.070
     - 1.9
     - 1.303
     - 3.0
     - 0, 0
   * - ``hclk``
     - 1.268
     - 0.75 (over)
     - 1.290
     - 0.8 (over)
     - 0, 0
   * - total
     - 10.482
     -
     - 53.338
     -
     - 0.003, 3.222

The figures are within 0.03 mW of signoff-7's in every domain. Idle power is set by the clock
trees that no gate shuts (5.213 mW) and the clock pins of the always-on flops (4.213 mW), in the
run's per-domain breakdown; the ECO buffers do not change it.

The clock report (``make clock-report``) met every target in ``func`` and in ``shift``:

.. code-block:: none

   corner clock        registers  insertion   earliest      skew
   slow   core_clk          6621      2.649      2.248     0.402
   slow   hclk               668      2.670      2.495     0.175
   slow   link_rx_clk       1237      2.517      2.173     0.344
   slow   link_tx_clk        117      2.578      2.245     0.333
   slow   utmi_clk          7128      2.611      2.114     0.497
   fast   core_clk          6621      1.160      0.973     0.188
   fast   hclk               668      1.118      1.038     0.080
   fast   link_rx_clk       1237      1.074      0.913     0.162
   fast   link_tx_clk        117      1.096      0.958     0.139
   fast   utmi_clk          7128      1.189      0.926     0.263
   gate             slow       fast
   tunnel0         0.697      0.313
   tunnel1         0.689      0.311
   tunnel2         0.710      0.332
   tunnel3         0.709      0.331
   link            0.786      0.370
   regs            0.715      0.334
   spread          0.097      0.058
   core_clk flops behind a regional gate: 6158 of 6613, 93.1%
   slow   test_clk         15771      2.670      2.114     0.556
   fast   test_clk         15771      1.189      0.913     0.276
   clock_report: every clock target met in shift

The ``test_clk`` skew in ``shift`` is 0.556 ns, against 0.665 ns on signoff-7 with the same trees.
The earliest sink is the same (``u_ingress_fifo2.wr_gray[3]``), but it arrives 0.109 ns later:
on signoff-7 the open ``utmi_clk`` trunk nets were timed on partial parasitics, which made the
``utmi_clk`` sinks below them early. The skew is the routed trees' own, with every trunk net
whole, and it is the first run that meets this target.

``make handoff`` wrote the views from the final database in the run, and ``make check-handoff``
read them back in agreement: 379 signal pins in the netlist, LEF, GDS and floorplan, no TopMetal2
shape, every object of both SDC files found, model arcs within 4.6 ps (slow), 3.0 ps (typical) and
2.3 ps (fast) of the routed netlist, and worst budget slacks of +0.619 ns setup
(``thru_in_data[3]``) and +0.141 ns hold (``pcs_tx_data[29]``, earliest clock-to-output, fast).
The integration notes have the table.

``make trunk-record`` (by hand on the final database, after the run) found the same 15 ``core_clk``
and 14 ``utmi_clk`` trunk nets on the double-width rule as on signoff-7. From the pin to the tunnel
and register gates 98.6 to 98.8% of the wire is on Metal4 and Metal5, and 81.4% to the link gate,
whose first branch net (``core_clk_link_1_net11392``, 708 um) runs 572 um on Metal3. The
``utmi_clk`` branches to the proxies and slices are 98.8 to 99.4% on Metal4 and Metal5. Every
trunk net is whole after the ECO rounds.

Against earlier runs
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (frozen RTL)
     - signoff-7
     - signoff-8
   * - Sign-off verdict
     - FAIL (routing, drc, lvs, antenna, slack, electrical, clocks)
     - FAIL (routing, lvs, parasitics, drc, electrical, crossings)
     - PASS, and PASS with the release bars
   * - Router violations, open nets, antenna nets
     - 257, 31 shorts in LVS, 35
     - 0, 3 trunk nets open, 0
     - 0, 0, 0
   * - Setup at the slow corner (sign-off)
     - -2.261 ns, 105 endpoints
     - +0.115 ns
     - +0.215 ns
   * - Hold in func and shift, every corner (sign-off)
     - -0.103 ns
     - +0.050 ns
     - +0.061 ns
   * - Slew and capacitance misses
     - 23 and 10 at the slow corner
     - 0 and 1
     - 0 and 0
   * - Clock pin slew at typical
     - 586.8 ps on 12 pins
     - met
     - 114.3 ps at most
   * - Insertion and skew, core_clk and utmi_clk, slow
     - 3.462 and 3.159 ns; 1.656 and 1.005 ns
     - 2.624 and 2.483 ns; 0.402 and 0.478 ns
     - 2.649 and 2.611 ns; 0.402 and 0.497 ns
   * - ``test_clk`` skew in ``shift``, slow
     - not measured
     - 0.665 ns
     - 0.556 ns
   * - Idle power against full load
     - 36.2%
     - 19.6%
     - 19.7% (10.481 of 53.335 mW)

.. image:: pictures/signoff8.png

The picture is signoff-8's routed layout (``final.png`` of its finish stage, reduced to 900 pixels
wide, TopMetal1 hidden).

What failed or went unchecked
-----------------------------

- Idle power, 19.7% of full load against 18% (signoff/pending). Three different attempts missed it
  before this run (signoff-5, -6c and -7); signoff-8 made no new attempt, since its netlist and
  clock trees are signoff-7's. The remaining levers are RTL changes (gating ``hclk`` with the AHB
  select, and the free-running ``core_clk`` flops with their unit's gate).
- The release's record check compared with signoff-7's recorded figures, not signoff-8's.
- Density was not checked by the drc check.
