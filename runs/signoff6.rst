Signoff-6: first layout of the new RTL
======================================

Signoff-6 is the first ``make signoff`` on the RTL after the changes of :doc:`rtl_changes`
(synth-7 netlist) with the new clock tree builder and the ECO stage in the chain. It was started
from a clean checkout of 9b86868 with an empty build folder and ``NUM_THREADS=10``, and it stopped
in the ECO stage's shift round. The chain was then continued by hand in a copy of that build
folder (signoff-6b, below), so signoff-6 is not the uninterrupted run of record that closure asks
for, and no stage below is signed off.

Signoff-6, clean checkout of 9b86868
------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (10 threads)
   * - Synthesis
     - 57,565 cells, 15,757 flops (the same netlist as synth-7)
     - 2 min
   * - Floorplan
     - 56.70% utilization in the frozen outline (2489.76 x 1659.84 um)
     - under 1 min
   * - Placement
     - core_clk +0.058 ns, every clock met (as place-9)
     - 27 min
   * - Clock trees
     - slow corner on global-route parasitics: every sink between 2.090 and 2.766 ns, core_clk
       2.232 to 2.766 (skew 0.534), utmi_clk 2.090 to 2.648 (0.559); regional gates 0.792 to
       0.875 ns; after repair core_clk -0.199 ns at the placement estimate
     - 26 min
   * - Global route
     - 0 overflow (Metal2 46.7%, Metal3 42.1%), setup and hold met at slow and fast
     - 6 min
   * - Detailed route
     - 34,003, 9,513, 8,121, 146, 0 violations (round 5), three antenna rounds, 0 antenna nets
     - 35 min
   * - ECO, func round
     - no setup or hold miss before it, 340 nets rerouted for slew and capacitance, 0 router
       violations; after it one setup endpoint at -0.005 ns
     - 15 min
   * - ECO, shift round
     - hold -0.049 ns slow and -0.062 ns fast before it, 158 nets rerouted; the router stopped with
       ``DRT-0206`` (checkConnectivity) on four double-width trunk nets that the round had not
       touched
     - 8 min

The tree builder's first attempt on this netlist crashed the global router with signal 11 in
``remove_buffers`` during balancing (the tree stage was tried on place-9's database before the
run). Balancing now stops at 80% of the estimated pads in its first round and only adds in the
second, which 9b86868 carries. The 109 groups that stay over the target after their pads are row
gates below the proxy gates, up to 0.22 ns late.

The setup endpoint after the func round was ``u_through_path.u_in_west.out_data[21]``: the input
``thru_in_data[21]`` with a hold delay cell (0.60 ns) and seven repeaters to a flop whose clock
arrives 0.44 ns before the mean.

.. code-block:: none

   3.900    6.410 ^ input external delay
   0.600    7.018 ^ hold17153/X (sg13g2_dlygate4sd3_1)
   0.738    8.226 ^ u_through_path.cell_316/Y (sg13g2_o21ai_1)
   ...
           10.170   data arrival time
           10.165   data required time
           -0.005   slack (VIOLATED)

The shift round's router reached 69 violations in its third round, switched to its guide-tile
rounds, and then found ``core_clk_trunk_1_net11361``, ``core_clk_tunnel0_1_net11362``,
``core_clk_regs_1_net11377`` and ``utmi_clk_trunk_1_net11380`` broken ("pin not visited"). The
same round run again by hand on the func round's database broke the same nets, so the failure
repeats at a fixed thread count.

Signoff-6b, the chain continued
-------------------------------

Three flow changes followed, each for one of the findings above: a last func round after the shift
round (``5_eco_last.odb``, 39d09d4), and in the ECO rounds a second routing pass after a router
error, in which the double-width trunk nets lose their wires and are routed again on their guides
(6ff3059). The signoff-5 rows left the pending list (de889dd). The synthesis, floorplan, placement,
tree, global and detailed route databases and the func round's database of signoff-6 were copied
into a new build folder, and the shift round was run by hand there with the same command as the
chain's, before ``make signoff NUM_THREADS=10`` went on from the last round. The func round's code
path is the same in 6ff3059, since its router stopped with no error.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ECO, shift round
     - the router stopped with ``DRT-0206`` again, the 29 trunk nets were routed again, and the
       router ended with 4 violations on ``core_clk_trunk_1_net11361`` and
       ``utmi_clk_row0_1_net11386`` (Metal5 spacing and recheck markers)
   * - ECO, last round
     - no setup or hold miss before it, 28 nets rerouted for slew and capacitance, 0 router
       violations, no setup or hold miss after it
   * - Finish
     - setup and hold met at slow and fast on every clock (the flow's extraction)

Sign-off (``signoff run`` in ``make signoff``, 10 cores) found the three trunk nets open that the
second routing pass had made:

.. code-block:: none

   FAIL  routing      4 of 6 items passed, 838 s
           fail opens: 3 of 78904 signal nets open: core_clk_trunk_1_net11361 (core_clk_tunnel0_111362/A
           on Metal1 at 980.450 511.985 um does not reach core_clk_trunk_111361/X), utmi_clk_trunk_1_net11380 ...
           fail rules/Min_Area/Metal4: 9 ... core_clk_trunk_1_net11361 at 1072.800 1187.760 um ...
   FAIL  lvs          10 of 11 items passed, 1285 s
           fail opens: 3 opens: core_clk_trunk_1_net11361 is in 5 pieces ...
   FAIL  parasitics   0 of 3 items passed, 288 s
           fail slow_1p08V_125C: 3 of 78887 loaded nets have no or partial parasitics (unrouted or open?):
           core_clk_trunk_1_net11361, utmi_clk_trunk_1_net11380, utmi_clk_row0_1_net11386
   FAIL  electrical   17 of 19 items passed, 288 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_prefetch_buf2.u_macro/B_DOUT[2] 66.83 fF (at most 64)
   FAIL  crossings    14 of 15 items passed, 251 s
           fail unlisted/func: 9 crossings with no [[crossing]] entry: u_framer.u_transmit_fifo.rd_binary[5] ...

The final DEF shows the cause: the core trunk net keeps its via stacks, but Metal4 segments between
them are missing (for example from the stack at 1072.80, 1313.34 um above the ``regs`` branch
buffer down to the spine at 1187.76 um), and the router's own check did not report it in the last
round. The crossings miss is a listing: synthesis of the new RTL keeps the top bit of three read
pointers as the equal binary bit, and the configuration now lists it (c5174d9).

The checks that passed include slack (42 items), clocks (22 items, clock pin slew among them),
antenna, ir, power, equivalence, gate-level simulation, bench, coverage and mutants (at de889dd,
before the bench changes of 746e301). Slack and clocks were judged with the three open nets
partly extracted, so their figures for the core trunk and the ``utmi_clk`` trunk are not
trustworthy, and they are not counted as met here.

Signoff-6c, the open trunk nets routed again
--------------------------------------------

In a fresh session on signoff-6b's ``5_eco_last.odb``, the three open nets lost their wires and
``detailed_route`` routed them again on their stored guides (2 threads, 3 violations in its first
round and 0 in its second). The final DEF then has the missing Metal4 segment, for example from
1072.80, 1187.76 um to 1072.80, 1313.34 um on ``core_clk_trunk_1_net11361``. The database went
through ``make finish`` and the GDS in a copy of the build folder at c5174d9, and ``signoff run
signoff/istres_utr.toml --only routing,lvs,parasitics,slack,clocks,electrical,antenna,crossings,drc
-j 6`` judged it:

.. code-block:: none

   PASS  antenna      1 of 1 items passed, 94 s
   PASS  crossings    16 of 16 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 224 s
   FAIL  electrical   17 of 19 items passed, 224 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_prefetch_buf2.u_macro/B_DOUT[2] 66.83 fF (at most 64)
   PASS  slack        42 of 42 items passed, 226 s
   PASS  clocks       22 of 22 items passed, 486 s
   PASS  routing      6 of 6 items passed, 495 s
   PASS  lvs          11 of 11 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 4075 s
   figures: wire_length_um=5.3719e+06 period_ns=8.695 setup_slack_ns=0.32101 hold_slack_ns=0.029657
   SIGNOFF FAIL istres_utr (not signed off): 8 passed; failed: electrical; not run: lock, design, ...

The clock report on the same database (``make clock-report``) met every ``func`` target and
missed one in ``shift`` by 2 ps:

.. code-block:: none

   corner clock        registers  insertion   earliest      skew
   slow   core_clk          6619      2.606      2.108     0.498
   slow   hclk               668      2.431      2.242     0.189
   slow   link_rx_clk       1237      2.382      2.053     0.329
   slow   link_tx_clk        117      2.394      2.218     0.176
   slow   utmi_clk          7128      2.549      2.005     0.544
   fast   core_clk          6619      1.126      0.913     0.213
   fast   utmi_clk          7128      1.160      0.875     0.285
   gate             slow       fast
   spread          0.101      0.061
   core_clk flops behind a regional gate: 6156 of 6611, 93.1%
   slow   test_clk         15769      2.606      2.005     0.602  FAIL
   MISSED: slow test_clk skew 0.602 against max 0.6

The latest ``test_clk`` sink is ``u_ingress_fifo0.rd_gray[5]`` (``core_clk``, tunnel 0's region,
whose group the builder left 0.33 ns over the target at its tree stage) and the earliest
``u_proxy3.u_transmitter.crc_q[0]`` (``utmi_clk``). ``make trunk-record`` gave the trunk as built
(the Clocking section of the specification has the table). Of the own checks, count-topmetal2,
check-reset-domains and check-floorplan passed on signoff-6c, and scan-flush and xcheck on
signoff-6b, whose netlist is the same. The hand-off views of signoff-6c, read back by ``make
check-handoff``, gave 5 mismatches on ``scan_out[0]``'s timing model (the integration notes have
the figures), and ``make check-handoff-bad`` rejected the broken copy of those views as expected.
``make power-ratio`` on signoff-6c's final netlist with the flow's typical SPEF (63 minutes, most
of it compiling the gate-level bench) measured idle at 19.4% of full load against 18%:

.. code-block:: none

   run                 window ns annotated sequential  combinat.    clock    macro std cells  mW
   idle          28132-58132        100.0%      5.247      0.021    5.047    0.003    10.315
   workload      28241-87021        100.0%     29.777      4.934   18.372    3.222    53.079
   power_ratio: idle is 19.4% of full-load standard-cell power, limit 18%
   power_domains: idle core_clk/trunk: 4.605 mW over its budget of 3.4 mW
   power_domains: idle hclk: 1.280 mW over its budget of 0.75 mW
   power_domains: full core_clk/trunk: 4.460 mW over its budget of 3.4 mW
   power_domains: full hclk: 1.302 mW over its budget of 0.8 mW

Every other domain is within its budget in idle and at full load: each gated ``core_clk`` region
draws at most 0.006 mW in idle, ``utmi_clk`` 2.128 mW against 2.9, ``link_rx_clk`` 1.267 against
2.8 and ``link_tx_clk`` 1.016 against 1.9. The ``core_clk`` trunk draws 2.309 mW in its buffers
and wires and 1.842 mW in the clock pins of the ungated flops, gates included, against the
estimate of 3.4 mW in all; the double-width wires and the pads that lift every group to the common
window were not in that estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (frozen RTL)
     - signoff-6c
   * - Router violations, open nets, antenna nets
     - 257, 31 shorts in LVS, 35
     - 0, 0, 0
   * - Setup at the slow corner (sign-off)
     - -2.261 ns, 105 endpoints
     - met
   * - Hold in func and shift, every corner (sign-off)
     - -0.103 ns
     - met
   * - Slew and capacitance misses
     - 23 and 10 at the slow corner
     - 0 and 1
   * - Clock pin slew at typical
     - 586.8 ps on 12 pins
     - met
   * - Insertion, core_clk and utmi_clk, slow
     - 3.462 and 3.159 ns
     - 2.606 and 2.549 ns
   * - Skew, core_clk and utmi_clk, slow
     - 1.656 and 1.005 ns
     - 0.498 and 0.544 ns
   * - Regional gate spread, slow
     - 132 ps
     - 101 ps
   * - Idle power against full load
     - 36.2%
     - 19.4% (10.315 of 53.079 mW)

.. image:: pictures/signoff6.png

The picture is signoff-6c's routed layout (``final.png`` of its finish stage, TopMetal1 hidden).

What failed or went unchecked
-----------------------------

- The run of record: signoff-6 stopped, and signoff-6b reused its databases.
- The second routing pass of an ECO round breaks the trunk nets it routes again. It is in the chain
  (6ff3059) and has to be replaced before the next run, for example by leaving the trunk nets'
  wires in place and rerouting only the nets that the shift round changed, or by finding what the
  shift round's hold buffers do to the trunk's Metal4 and Metal5 wires near 1110, 1188 um.
- The capacitance miss at the prefetch macro output is not repaired by the ECO rounds.
- Signoff-6c was judged by the checks named above only. The others (bench, equivalence,
  gate-level simulation, ir, power and the rest) ran on signoff-6b, whose netlist is the same.
- The ``test_clk`` skew in ``shift`` (0.602 ns against 0.6).
