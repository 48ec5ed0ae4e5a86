Signoff-11: the port mends and the shift port skew, full run
==========================================================

Signoff-11 is the first layout of the RTL with the mends at the ports (:doc:`rtl_changes`, Mends
at the ports) and of the shift constraints with one test clock a port and 0.2 ns of skew between
the clock ports. It is not a run of record.

It was not made from one clean checkout. Synthesis, floorplan, placement, the clock trees, global
and detailed routing ran at ``NUM_THREADS=8`` in a checkout whose RTL, constraints, flow and
``Makefile`` equal those of 965f6dc, between 05:40 and 08:36 (UTC, 2026-12-29). The ECO rounds
and the finish stage ran from 15:35 to 17:39 in the same build folder at 965f6dc, which added the
new shift constraints (their hash reran every ECO round). The sign-off command and the own checks
then ran with ``make signoff NUM_THREADS=8 RECORD=1`` at 31a4abd, whose flow inputs are the same;
a first attempt at d508448 was stopped after its sign-off run failed structure and crossings on
the configuration (six listed constant outputs and unread inputs that the mends now drive or
read, and the SLOT_AGE bits from ``hclk`` to ``utmi_clk`` unlisted), which 31a4abd mends.
``runs/signoff.csv`` was written by the run but is not committed from it.

The sign-off command passed 27 of its 28 checks and failed slack on one item, output hold in
``shift`` at the fast corner (four UTMI outputs, worst -4.9 ps): SIGNOFF FAIL. Of the own checks,
the floorplan check missed utilization (58.76%, listed) and the power ratio did not finish: its
gate-level idle run hit the script's one-hour time-out. Every other own check passed, the clock
report with every target met in both modes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 63,632 cells, 16,224 flops (``EP_CONTEXTS`` = 8); the proxies about 3,600 cells each and the
       tunnels about 4,790
   * - Floorplan
     - 58.64% utilization in the frozen outline (``check_floorplan``: 58.76%), 10 scan chains
   * - Placement
     - ``core_clk`` -0.001 ns, ``link_tx_clk`` +1.199, ``utmi_clk`` +2.095, the others above 4.6 ns
   * - Clock trees
     - all 16,236 sinks 2.140 to 2.552 ns at the slow corner (skew 0.412 ns), ``core_clk`` 0.386,
       ``utmi_clk`` 0.393; 4,167 tree buffers, 296 pads, 97 tree nets on the trunk rule
   * - Global route
     - 0 overflow (Metal2 49.5%, Metal3 44.6% used); setup and hold met at both corners
   * - Detailed route
     - 0 router violations, 0 antenna nets
   * - ECO, func round
     - nothing missed on timing; 190 slew or capacitance items over the flow's limit and ten
       macro outputs near their limit, buffered; 401 nets routed again, 0 violations
   * - ECO, shift round
     - before it, shift hold -0.166 ns slow (6 endpoints) and -0.230 ns fast (362), all between two
       clock ports; 171 hold buffers for 527 endpoints under the 0.05 ns margin; 1,107 nets routed
       again; met after it
   * - ECO, clock round
     - all registers 2.054 to 2.541 ns at the slow corner, nothing to pad
   * - ECO, last func and shift rounds
     - the func round repaired 24 slews (5 buffers, 44 nets routed again); the shift round counted
       no miss and repaired nothing
   * - Finish
     - setup and hold met on the flow's extraction at both corners, every clock

The shift round's hold buffers are the cost of the port skew. On the finished database of the
same layout with the single test clock (the rounds before 965f6dc), a one-off OpenSTA session at
the fast corner with the new constraints found no shift hold endpoint below zero at a skew of 0,
73 at 0.1 ns, 229 at 0.2 ns (worst -0.19 ns) and 417 at 0.3 ns.

Sign-off
--------

.. code-block:: none

   PASS  design       14 of 14      PASS  size          2 of 2       PASS  structure     7 of 7
   PASS  equiv         6 of 6       PASS  placement     3 of 3       PASS  grid          7 of 7
   PASS  antenna       1 of 1       PASS  crossings    17 of 17      PASS  bench        19 of 19
   PASS  parasitics    3 of 3       PASS  electrical   19 of 19      FAIL  slack        35 of 36
   PASS  corners      12 of 12      PASS  power         7 of 7       PASS  macros       11 of 11
   PASS  coverage      3 of 3       PASS  routing       6 of 6       PASS  lvs          11 of 11
   PASS  constrained  19 of 19      PASS  clocks       34 of 34      PASS  exceptions    3 of 3
   PASS  sdc          24 of 24      PASS  ir            2 of 2       PASS  gatesim      24 of 24
   PASS  mutants       2 of 2       PASS  rtl           6 of 6       PASS  drc           3 of 3
   PASS  goals         2 of 2
   figures: bench_frame_cycles=134 bench_thru_out_ready_low_max=12 bench_thru_in_ready_low_max=158
   synth_cells=63624 die_area_um2=4.1326e+06 cell_area_um2=1.7361e+06 wire_length_um=5.8083e+06
   power_mw=55.41 period_ns=8.695 setup_slack_ns=0.015633 hold_slack_ns=-0.004885
   SIGNOFF FAIL istres_utr (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The mutants were 26 of 30 and 17 of 20 caught, coverage 98.97% of lines and 98.61% of branches, IR
drop 0.091% on VDD and 0.052% on VSS, routing 0 opens of 86,285 signal nets, LVS 223,965
instances and 86,415 nets compared, and drc ran 862 rules with no marker (density not checked).
``lock`` was not applicable because the build checkout was outside the project's folder.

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
     - +0.195 ns
     - ``u_proxy0.u_link_state.op_mode[1]/Q`` to ``utmi0_op_mode[1]``
   * - hold, shift, slow and fast
     - +0.170 and +0.059 ns
     - prefetch and retransmit macro addresses
   * - output hold, shift, fast
     - -0.005 ns (failed)
     - ``u_proxy0.u_link_state.op_mode[1]/Q`` to ``utmi0_op_mode[1]``

The largest clock pin slew at typical is 51.8 ps, the largest capacitance 56.7 fF at
``u_prefetch_buf2.u_macro/B_DOUT[22]`` (limit 64 fF), and the sign-off power check read 55.41 mW
over the workload's load window.

The one failed item:

.. code-block:: none

   fail output_hold/shift/fast_1p32V_m40C: -0.004885 ns (at least 0), u_proxy0.u_link_state.op_mode[1]/Q to utmi0_op_mode[1]; 4 of 165 endpoints miss, by 0.0117 ns in all

The four outputs (``utmi0_op_mode[1]`` -4.9 ps, ``utmi1_tx_data[0]`` -3.1, ``utmi1_tx_data[2]``
-1.9, ``utmi3_tx_valid`` -1.8) are timed in shift against the mean-arrival register of their test
clock, whose late source latency of 0.2 ns makes the required time later while the launch takes
the early one. The last shift round counted no miss there because it loaded both corners: in one
session with both, the mean-arrival register read about 0.06 ns earlier at the fast corner than in
a session of the fast corner alone. On this run's ``final.odb`` and SPEF the four outputs read
+0.053 to +0.060 ns with both corners loaded and -0.004 to -0.011 ns with one, against sign-off's
-0.002 to -0.005 ns. The ECO shift rounds now judge one corner a session, fast and then slow
(b251ae7 to 857daba), and count a hold miss below 0.03 ns.

One such round at the fast corner was tried outside the flow's build on this run's last func
database (``5_eco_last_func.odb``): it counted 7 shift hold endpoints below zero (worst -0.011
ns) and 21 below the guard, repaired them with 74 nets routed again and 0 router violations, and a
fresh one-corner session on its database and a new extraction read the four outputs at +0.226 to
+0.261 ns and the worst shift hold at the fast corner at +0.050 ns. That is the flow's extraction,
not sign-off's, and the slow round after it was not tried.

Own checks
----------

.. code-block:: none

   scan-flush             pass       9 s
   xcheck                 pass       5 s
   power-ratio            FAIL    6781 s
   count-topmetal2        pass       8 s
   check-reset-domains    pass       5 s
   clock-gates            pass     296 s
   gate-dual              pass     136 s
   check-handoff          pass     763 s
   check-floorplan        FAIL      17 s
   clock-report           pass     308 s

The scan flush traced and flushed all 16,224 flops on their ten chains. The power ratio failed
with ``power_ratio: idle: simulation timed out after 3600 s``: the idle run now walks every port
through attach, bus reset, suspend and resume, about 6 ms of simulated time, and its gate-level
run did not end within the hour on a machine that was also routing. The script's time-out is now
four hours. Run again afterwards with that time-out on this ``final.odb`` (``make power-ratio
NUM_THREADS=4``, 93 minutes), it gave:

.. code-block:: none

   run                 window ns annotated sequential  combinat.    clock    macro std cells  mW
   idle          28132-58132        100.0%      4.350      0.024    4.737    0.003     9.111
   workload      28241-87021        100.0%     29.448      4.709   18.910    3.205    53.064
   power_ratio: idle is 17.2% of full-load standard-cell power, limit 18%
   power_domains: idle utmi_clk: 2.587 mW over its budget of 2.3 mW
   POWER RATIO FAIL

The ratio is met, but the idle ``utmi_clk`` domain is 0.287 mW over its budget of the
specification (Power), since the four link state machines and their timers run on the free proxy
clock in idle. Every other domain is within its budget.

The clock report (routed, both modes):

.. code-block:: none

   corner clock        registers  insertion   earliest      skew
   slow   core_clk          6732      2.541      2.073     0.467
   slow   hclk               553      2.417      2.163     0.254
   slow   link_rx_clk       1237      2.365      2.121     0.244
   slow   link_tx_clk        117      2.319      2.239     0.080
   slow   utmi_clk          7597      2.454      2.056     0.398
   slow   test_clk         16236      2.541      2.056     0.485
   fast   test_clk         16236      1.150      0.885     0.265
   gate spread 0.054 ns slow, 0.033 ns fast; core_clk flops behind a regional gate: 6390 of 6724, 95.0%

The hand-off check read the views in agreement: 379 pins, no object of either SDC missing, model
arcs within 5.2 ps of the routed netlist, worst budget slack +0.649 ns setup and +0.206 ns hold.
``make trunk-record`` stopped on this database (``u_clock_control.u_cg_tunnel0 is not at the end
of a trunk branch``), because the tree stage put pad buffers between branches and their gates
(``cts: gate tunnel0 0.795 ns, 1 pads``). The script now finds a regional gate through up to four
buffers, and run again on this ``final.odb`` it recorded 29 trunk nets and 14 branches, 98.2 to
98.8% of the wire from the pin to each regional gate on Metal4 and Metal5 and 98.6 to 99.2% to
the ``utmi_clk`` proxy gates and slice taps, with 97 tree nets below the taps on the same rule.

.. image:: pictures/signoff11.png

The picture is signoff-11's routed layout (``final.png`` of its finish stage, reduced to 900 pixels
wide with 256 colours, TopMetal1 hidden).

What failed or went unchecked
-----------------------------

- Sign-off's output hold in shift at the fast corner, above. The layout with the one-corner shift
  rounds has not been run to the end in this record.
- Utilization at floorplan, 58.76% against 56% within one point (``signoff/pending``).
- The power ratio in the run (time-out); run afterwards it met the ratio (17.2%) and missed the
  idle ``utmi_clk`` budget (2.587 mW against 2.3).
- The trunk record stopped on this database in the run; the figures above are from the mended
  script, run afterwards.
- The stages up to detailed routing ran in a checkout other than the sign-off's, with the same
  content, so this run does not show that one checkout rebuilds it from an empty build folder.
