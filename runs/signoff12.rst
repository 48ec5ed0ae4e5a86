Signoff-12: the port mends with one-corner shift rounds, signed off
===================================================================

Signoff-12 lays out the same RTL, constraints and outline as signoff-11 (:doc:`signoff11`) with the
ECO shift rounds that judge one corner a session (b251ae7 to 857daba), with the sign-off in a
checkout of 484b98f. It passed the sign-off command and is not a release: defects at the ports
found after it are to be mended in the next layout.

It was not made from one clean checkout with an empty build folder. Synthesis, floorplan,
placement, the clock trees, global and detailed routing are signoff-11's: they ran at
``NUM_THREADS=8`` in a checkout whose RTL, constraints, flow and ``Makefile`` equal those of
965f6dc, between 05:40 and 08:36 (UTC, 2026-12-29), and their databases were copied into this
run's build folder (``4_route.odb`` is the same file byte for byte). The ECO rounds and the finish
stage then ran at ``NUM_THREADS=8`` in a checkout at the content of 857daba, 179 minutes up to
23:54. The sign-off command and the own checks ran with ``make signoff NUM_THREADS=8 RECORD=1``
in a checkout of 484b98f on that build folder, from 02:14 (2026-12-30). The flow's stages are
redone when the hash of their inputs changes, and that run redid none of them, so every stage's
inputs at 484b98f equal those that made its database; synthesis follows file dates, and it was
not redone either. A first attempt of the same command at 205db5d ended with the session that
started it, after the scan flush, and left no result.

The sign-off command passed all 28 of its checks in both modes at every corner: SIGNOFF PASS.
``signoff run signoff/istres_utr.toml --release`` on the same build, in the same checkout with the
locked limits beside it, gave SIGNOFF PASS with 30 checks. Of the own checks, the floorplan check
missed utilization (58.76%, listed) and the power ratio met its 18% (17.2%) but failed on the idle
``utmi_clk`` domain's budget (2.586 against 2.3 mW); every other own check passed, the clock
report with every target met in both modes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to detailed route
     - signoff-11's (:doc:`signoff11`, Stages): 63,632 cells, 16,224 flops, 58.76% utilization at
       floorplan, 0 overflow at global route, 0 router violations and 0 antenna nets after
       detailed routing
   * - ECO, func round
     - nothing missed on timing at either corner; 190 slew or capacitance items over the flow's
       limit (42 buffers in 82 nets) and ten macro outputs near their limit, buffered; 401 nets
       routed again, 0 router violations, 0 antenna nets
   * - ECO, shift round at the fast corner
     - before it, shift hold -0.228 ns at the fast corner (347 endpoints below zero, 428 below
       the 0.03 ns guard), all between two clock ports; 325 hold buffers for 519 endpoints under
       the repair margin; 1,099 nets routed again, 0 violations; met after it
   * - ECO, shift round at the slow corner
     - no miss at the slow corner; nothing repaired
   * - ECO, clock round
     - all 16,236 registers 2.056 to 2.541 ns at the slow corner, nothing to pad
   * - ECO, last func round
     - no timing miss; 24 slew items repaired, 44 nets routed again
   * - ECO, last shift rounds
     - fast: 2 endpoints below the guard, 11 hold buffers, 22 nets routed again, 0 violations;
       slow: nothing to repair
   * - Finish
     - setup and hold met on the flow's extraction at both corners, every clock

The shift rounds are where this run differs from signoff-11: each times one corner alone, as
sign-off does. In signoff-11's rounds, with both corners in one session, four UTMI outputs read
about 0.06 ns better at the fast corner than alone, were not repaired, and failed sign-off's output
hold in shift by up to 4.9 ps.

Sign-off
--------

.. code-block:: none

   PASS  design       14 of 14      PASS  size          2 of 2       PASS  structure     7 of 7
   PASS  equiv         6 of 6       PASS  placement     3 of 3       PASS  grid          7 of 7
   PASS  antenna       1 of 1       PASS  crossings    17 of 17      PASS  bench        19 of 19
   PASS  parasitics    3 of 3       PASS  electrical   19 of 19      PASS  corners      12 of 12
   PASS  slack        36 of 36      PASS  constrained  19 of 19      PASS  clocks       34 of 34
   PASS  exceptions    3 of 3       PASS  sdc          24 of 24      PASS  coverage      3 of 3
   PASS  lvs          11 of 11      PASS  routing       6 of 6       PASS  macros       11 of 11
   PASS  power         7 of 7       PASS  gatesim      24 of 24      PASS  ir            2 of 2
   PASS  mutants       2 of 2       PASS  rtl           6 of 6       PASS  drc           3 of 3
   PASS  goals         2 of 2
   figures: bench_frame_cycles=134 bench_thru_out_ready_low_max=12 bench_thru_in_ready_low_max=158
   synth_cells=63624 die_area_um2=4.1326e+06 core_area_um2=4.0421e+06 cell_area_um2=1.7363e+06
   wire_length_um=5.8082e+06 power_mw=55.304 period_ns=8.695 setup_slack_ns=0.015651
   hold_slack_ns=0.039903 timed_endpoints=71436 exceptions=30 excepted_endpoints=3800
   SIGNOFF PASS istres_utr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The sign-off command took 6,927 s, most of it in drc. The mutants were 26 of 30 and 17 of 20
caught (survivors 3, 22, 25, 29 and control 99, 101, 102, as in signoff-11), coverage 98.97% of
lines and 98.61% of branches, IR drop 0.092% on VDD and 0.052% on VSS, routing 0 opens of 86,292
signal nets with 5.81 m of wire, LVS 223,980 instances, 86,422 nets and 381 ports compared, and
drc ran 862 rules with no marker (density not checked). ``lock`` was not applicable in this run
because the build checkout had no locked limits beside it; the release run below had them.

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup, func, slow
     - +0.016 ns
     - ``pcs_rx_locked`` to ``u_reg_block.u_locked_sync.sync_stage1/D``
   * - hold, func, fast
     - +0.059 ns
     - ``u_tunnel1.u_transmit.retx_addr[6]/Q`` to ``u_retx_buf1.u_macro/A_ADDR[6]``
   * - output hold, func, fast
     - +0.240 ns
     - ``u_reg_block.hrdata[16]/Q`` to ``ahb_hrdata[16]``
   * - hold, shift, slow and fast
     - +0.171 and +0.059 ns
     - prefetch and retransmit macro addresses
   * - output hold, shift, fast
     - +0.040 ns
     - ``u_reg_block.hrdata[16]/Q`` to ``ahb_hrdata[16]``
   * - removal, func, fast
     - +0.133 ns
     - ``hreset_n`` to a replay event synchronizer's reset

The UTMI outputs that failed output hold in shift on signoff-11 are no longer the worst of that
item, which is now an AHB read data output at +0.040 ns. The largest clock pin slew at typical is
within the limit (clocks 34 of 34), the largest capacitance 56.7 fF at
``u_prefetch_buf2.u_macro/B_DOUT[22]`` (limit 64 fF), the largest fanout 8 of 8, and the sign-off
power check read 55.30 mW over the workload's load window (18.42 mW of it in the clock network).

Release run
-----------

.. code-block:: none

   $ signoff run signoff/istres_utr.toml --release -j 6 --out build/signoff/release
   PASS  lock         2 of 2        PASS  design       14 of 14      PASS  size          2 of 2
   PASS  structure    7 of 7        PASS  equiv         6 of 6       PASS  grid          7 of 7
   PASS  placement    3 of 3        PASS  crossings    17 of 17      PASS  antenna       1 of 1
   PASS  parasitics   3 of 3        PASS  electrical   19 of 19      PASS  corners      12 of 12
   PASS  slack       36 of 36       PASS  bench        19 of 19      PASS  coverage      3 of 3
   PASS  routing      6 of 6        PASS  macros       11 of 11      PASS  lvs          11 of 11
   PASS  constrained 19 of 19       PASS  clocks       34 of 34      PASS  sdc          24 of 24
   PASS  exceptions   3 of 3        PASS  drc           3 of 3       PASS  power         7 of 7
   PASS  gatesim     24 of 24       PASS  ir            2 of 2       PASS  mutants       2 of 2
   PASS  rtl          6 of 6        PASS  goals         2 of 2       PASS  record       22 of 22
   SIGNOFF PASS istres_utr: 30 passed; not applicable: frozen, rebuilt, levels, faults

It ran from 04:22 to 05:26 (UTC, 2026-12-30) beside the end of the own checks. ``lock`` compared
the project's copy of the locked limits with the locked originals, and ``record`` compared the run's
figures with ``runs/signoff.csv`` as signoff-12 wrote it, which is the file committed with this
record. Its figures equal the sign-off run's.

Own checks
----------

.. code-block:: none

   scan-flush             pass     226 s
   xcheck                 pass       4 s
   power-ratio            FAIL    8604 s
   count-topmetal2        pass       5 s
   check-reset-domains    pass       5 s
   clock-gates            pass     239 s
   gate-dual              pass     152 s
   check-handoff          pass     788 s
   check-floorplan        FAIL      11 s
   clock-report           pass     239 s

The scan flush traced and flushed all 16,224 flops on their ten chains. The floorplan check failed
on utilization alone (58.76% against 56% within one point, listed); its scan chain counts passed.
The power ratio, with its four-hour time-out, ended this time (8,604 s beside the sign-off run):

.. code-block:: none

   run                 window ns annotated sequential  combinat.    clock    macro std cells  mW
   idle          28132-58132        100.0%      4.350      0.024    4.737    0.003     9.110
   workload      28241-87021        100.0%     29.446      4.712   18.908    3.205    53.063
   power_ratio: idle is 17.2% of full-load standard-cell power, limit 18%
   power_domains: idle utmi_clk: 2.586 mW over its budget of 2.3 mW
   POWER RATIO FAIL

The ratio is met; the idle ``utmi_clk`` domain is 0.286 mW over its budget of the specification
(Power), as on signoff-11, since the four link state machines and their timers run on the free
proxy clock in idle (tree 1.305, clock pins 1.021, sequential 0.252 mW). Every other domain, idle
and full, is within its budget; the idle core_clk trunk is 3.787 of 4.3 mW.

The clock report (routed, both modes) met every target:

.. code-block:: none

   corner clock        registers  insertion   earliest      skew
   slow   core_clk          6732      2.541      2.073     0.467
   slow   hclk               553      2.417      2.163     0.254
   slow   link_rx_clk       1237      2.365      2.121     0.244
   slow   link_tx_clk        117      2.319      2.239     0.080
   slow   utmi_clk          7597      2.454      2.055     0.399
   slow   test_clk         16236      2.541      2.055     0.486
   fast   test_clk         16236      1.149      0.885     0.264
   gate spread 0.054 ns slow, 0.033 ns fast; core_clk flops behind a regional gate: 6390 of 6724, 95.0%

The hand-off check (``make handoff`` then ``make check-handoff`` in the run) read the views in
agreement: 379 signal pins in the netlist, LEF, GDS and floorplan, no object of either SDC missing,
1,094 model arcs within 5.2 ps of the routed netlist at the slow corner (3.6 typical, 2.6 fast),
worst budget slack +0.649 ns setup (``thru_in_data[27]``, slow) and +0.205 ns hold (``hreset_n``,
fast). ``make trunk-record`` on this ``final.odb``, run after the sign-off run, recorded 29 trunk
nets and 14 branches, 98.2 to 98.8% of the wire from the pin to each regional gate on Metal4 and
Metal5 and 98.6 to 99.2% to the ``utmi_clk`` proxy gates and slice taps, none on the default rule.

.. image:: pictures/signoff12.png

The picture is signoff-12's routed layout (``final.png`` of its finish stage, reduced to 900 pixels
wide with 256 colours, TopMetal1 hidden).

What failed or went unchecked
-----------------------------

- Utilization at floorplan, 58.76% against 56% within one point (``signoff/pending``).
- The idle ``utmi_clk`` domain's power, 2.586 mW against its budget of 2.3 mW
  (``signoff/pending``, power-ratio).
- The stages up to detailed routing ran in another checkout, with the same content, and the ECO
  rounds in a third; this run does not show that one checkout rebuilds it from an empty build
  folder.
