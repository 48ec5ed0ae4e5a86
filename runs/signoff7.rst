Signoff-7: the run of record
============================

Signoff-7 is ``make signoff NUM_THREADS=11 RECORD=1`` from a clean checkout of 51de029 with an
empty build folder and no database copied in. It ran without a stop from 04:18 to 08:45 (UTC,
2026-12-27), the sign-off command beside the own checks. It is the run of record: every figure
below names it. It is not signed off (SIGNOFF FAIL on routing, LVS, parasitics, DRC, electrical and crossings). Two continuations by hand on its databases
follow it (signoff-7b and signoff-7c); they are not runs of record.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (11 threads)
   * - Synthesis
     - 57,615 cells (``EP_CONTEXTS`` = 8), the netlist of the framer change
     - 2 min
   * - Floorplan
     - 56.70% utilization in the frozen outline (2489.76 x 1659.84 um)
     - under 1 min
   * - Placement
     - core_clk +0.005 ns, every clock met
     - 31 min
   * - Clock trees
     - slow corner on global-route parasitics: target raised from 2.35 to 2.512 ns by the
       ``utmi_clk_proxy2`` group; every sink between 2.139 and 2.828 ns (skew 0.689), core_clk
       2.427 to 2.693 (0.267), utmi_clk 2.163 to 2.828 (0.665), link_tx_clk 2.139 to 2.581 (0.442);
       regional gates 0.789 to 0.886 ns; slowest clock edge 0.192 ns (slow); setup and hold met
       after repair at the placement estimate
     - 25 min
   * - Global route
     - 0 overflow (Metal2 45.9%, Metal3 41.6%), core_clk -0.007 ns at the slow corner, hold met
     - 6 min
   * - Detailed route
     - 33,721, 9,599, 8,175, 124, 1, 1, 0 violations (round 7), three antenna rounds, 0 antenna
       nets, 0 violations
     - 44 min
   * - ECO, func round
     - hold -0.047 ns slow and -0.039 ns fast before it; 3 prefetch macro outputs buffered; 376
       nets rerouted; 0 violations, 0 antenna nets; setup and hold met after it (the round's own
       extraction)
     - 25 min
   * - ECO, shift round
     - hold -0.111 ns slow (28 endpoints) and -0.093 ns fast (64) before it; 244 nets rerouted;
       the router stopped with ``DRT-0206`` on ``core_clk_regs_1_net11395``,
       ``utmi_clk_row0_1_net11404`` and ``utmi_clk_trunk_1_net11398``; a fresh session routed the
       database again with those three nets' wires destroyed: 0 violations, 0 antenna nets,
       hold -0.019 ns at the fast corner on 7 endpoints after it
     - 17 min
   * - ECO, last func round
     - one setup endpoint at -0.504 ns before it
       (``u_reg_block.g_tunnel_events[3].u_replay.u_src_reset.u_level_sync.sync_stage1/D``), 26 nets
       rerouted, 0 violations, setup and hold met after it
     - 12 min
   * - Finish, GDS, SDC
     - setup and hold met at slow and fast on every clock (the flow's extraction)
     - 5 min

Sign-off
--------

``signoff run`` in ``make signoff`` (11 cores, beside the own checks, 67 minutes, most of it drc):

.. code-block:: none

   PASS  design       14 of 14      PASS  size          2 of 2       PASS  placement     3 of 3
   PASS  structure     7 of 7       PASS  antenna       1 of 1       PASS  equiv         6 of 6
   PASS  bench        19 of 19      PASS  grid          7 of 7       PASS  corners      12 of 12
   PASS  slack        42 of 42      PASS  macros       11 of 11      PASS  coverage      3 of 3
   PASS  power         7 of 7       PASS  exceptions    3 of 3       PASS  constrained  19 of 19
   PASS  clocks       22 of 22      PASS  sdc          24 of 24      PASS  gatesim      24 of 24
   PASS  mutants       2 of 2       PASS  ir            2 of 2       PASS  rtl           6 of 6
   PASS  goals         2 of 2
   FAIL  crossings    15 of 16 items passed, 275 s
           fail synchroniser/u_framer.u_transmit_fifo.wr_gray: u_framer.u_transmit_fifo.wr_binary[5]:
           matches no crossing that an earlier entry has not taken
   FAIL  parasitics   0 of 3 items passed, 406 s
           fail slow_1p08V_125C: 3 of 78211 loaded nets have no or partial parasitics (unrouted or open?):
           core_clk_trunk_1_net11379, utmi_clk_trunk_1_net11398, utmi_clk_row0_1_net11404
   FAIL  electrical   17 of 19 items passed, 408 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_prefetch_buf1.u_macro/B_DOUT[29] 64.08 fF (at most 64)
   FAIL  routing      4 of 7 items passed, 974 s
           fail opens: 3 of 78228 signal nets open: core_clk_trunk_1_net11379 (core_clk_tunnel3_111389/A
           on Metal1 at 1165.730 1189.015 um does not reach core_clk_trunk_111379/X), utmi_clk_trunk_1_net11398 ...
           fail rules/Min_Area/Metal4: 3 ... fail rules/Min_Area/Metal5: 2 ...
   FAIL  lvs          10 of 11 items passed, 1348 s
           fail opens: 3 opens: core_clk_trunk_1_net11379 is in 3 pieces ...
   FAIL  drc          3 of 5 items passed, 4044 s
           fail rule/M4.d: 3 of 'Min. Metal4 area (um2) = 0.144' at (1072.80, 516.18) ...
           fail rule/M5.d: 2 of 'Min. Metal5 area (um2) = 0.144' at (1073.28, 1295.70) ...
   figures: bench_frame_cycles=134 bench_thru_out_ready_low_max=12 bench_thru_in_ready_low_max=159
   synth_cells=57607 die_area_um2=4.1326e+06 cell_area_um2=1.6284e+06 wire_length_um=5.3119e+06
   power_mw=38.03 period_ns=8.695 setup_slack_ns=0.11519 hold_slack_ns=0.050335
   SIGNOFF FAIL istres_utr (not signed off): 22 passed; failed: crossings, routing, drc, lvs,
   parasitics, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The mutants were 27 of 30 and 17 of 20 caught, coverage 99.33% of lines and 98.98% of branches,
IR drop 0.053% on VDD and 0.055% on VSS. ``RECORD=1`` wrote ``runs/signoff.csv`` from this run.

Own checks
----------

.. code-block:: none

   scan-flush             pass     158 s
   xcheck                 pass       3 s
   power-ratio            FAIL    3825 s
   count-topmetal2        pass       3 s
   check-reset-domains    pass       4 s
   clock-gates            pass    1025 s
   gate-dual              pass     104 s
   check-handoff          pass     606 s
   check-floorplan        pass       9 s
   clock-report           FAIL     178 s
   signoff-run            FAIL    4057 s

The hand-off views of the final database (``make handoff`` in the run) read back in agreement
(``make check-handoff``; figures in the integration notes), and the floorplan check passed.

The clock report (``make clock-report``; the same script also ran by hand on the final database
beside the steps) met every ``func`` target and missed the ``test_clk`` skew in ``shift``. The
database has the three open trunk nets, whose sinks are timed on partial parasitics.

.. code-block:: none

   corner clock        registers  insertion   earliest      skew
   slow   core_clk          6621      2.624      2.222     0.402
   slow   hclk               668      2.670      2.495     0.175
   slow   link_rx_clk       1237      2.517      2.173     0.344
   slow   link_tx_clk        117      2.571      2.238     0.333
   slow   utmi_clk          7128      2.483      2.005     0.478
   fast   core_clk          6621      1.151      0.960     0.192
   fast   utmi_clk          7128      1.123      0.878     0.245
   gate             slow       fast
   tunnel0         0.673      0.305
   link            0.760      0.357
   regs            0.645      0.276
   spread          0.122      0.085
   core_clk flops behind a regional gate: 6158 of 6613, 93.1%
   slow   test_clk         15771      2.670      2.005     0.665  FAIL
   MISSED: slow test_clk skew 0.665 against max 0.6

The latest ``test_clk`` sink is ``u_reg_block.counter_q[178]`` (``hclk``) and the earliest
``u_ingress_fifo2.wr_gray[3]`` (``utmi_clk``). At the tree stage the ``utmi_clk_proxy2`` group
raised the target of every tree from 2.35 to 2.512 ns: its proxy gate's loads in slice 2, up to
2.7 mm away, made an eleven-level tree below the gate. The split-gate trial below takes that away.

``make power-ratio`` on the final netlist with the flow's typical SPEF:

.. code-block:: none

   domain           idle: tree clock pins sequential combinat. std cells | full load std cells
   core_clk/trunk         2.407      1.842      0.454     0.000     4.704 |     4.557
   core_clk/link                                                  0.006 |    11.900
   core_clk/tunnel0..3                                   0.003 each      | 4.500 to 4.986
   hclk                   0.472      0.639      0.156     0.001     1.268 |     1.290
   link_rx_clk            0.652      0.483      0.119     0.000     1.254 |     3.424
   link_tx_clk            0.557      0.412      0.101     0.001     1.069 |     1.302
   utmi_clk               1.096      0.833      0.204     0.006     2.139 |     9.485
   total                  5.185      4.213      1.035     0.021    10.454 |    53.309
   power_ratio: idle is 19.6% of full-load standard-cell power, limit 18%

``make trunk-record`` (run by hand on the final database): 15 ``core_clk`` and 14 ``utmi_clk``
trunk nets on the double-width rule. From the pin to each regional gate 98.6 to 98.7% of the wire
is on Metal4 and Metal5, except the link gate's branch with 78.5%: its first branch net
(``core_clk_link_1_net11392``, 705 um) runs 620 um on Metal3. The ``utmi_clk`` branches to the
proxies and slices are 97.2 to 99.2% on Metal4 and Metal5.

Continuations by hand
---------------------

Each copies signoff-7's build folder and runs the named steps with the flow of the commit named;
none is a run of record.

.. list-table::
   :header-rows: 1

   * - Run
     - Steps
     - Sign-off (``--only`` the checks named)
   * - signoff-7c (84432b5, 4 threads)
     - a func round on ``5_eco_last.odb`` (nothing to repair), then the three open nets' wires
       destroyed and routed again in a fresh session (0 violations, hold and setup met), finish,
       GDS
     - routing, lvs, parasitics, crossings, slack, clocks, antenna PASS (setup +0.115, hold
       +0.035 ns); electrical FAIL (``B_DOUT[29]`` 64.08 fF)
   * - signoff-7d (84432b5, 4 threads)
     - signoff-7c's database, a func round that buffered ``B_DOUT[22]`` (63.8 fF) and
       ``B_DOUT[29]`` (64.2 fF) and rerouted 6 nets, finish, GDS
     - electrical, crossings, slack, clocks, antenna PASS; routing and parasitics FAIL: the same
       three trunk nets open again, 9 minimum-area markers
   * - signoff-7e (the flow of the commit that adds this record, 8 threads)
     - as signoff-7d, with every trunk net's wire destroyed before the round's route
     - routing (0 opens, 0 markers), lvs, parasitics, electrical, slack (setup +0.115, hold
       +0.034 ns) and antenna PASS; 28 trunk nets routed from their guides in the round, 0 router
       violations



What the trunk nets show
------------------------

The three open nets of the sign-off are double-width trunk nets. Their wires changed in every ECO
round although no round's repair touched them: ``core_clk_trunk_1_net11379`` went from 109 wire
steps after the func round to 63 in the shift round's fresh-session route, and
``utmi_clk_trunk_1_net11398`` from 246 to 181 there and to 103 in the last func round. The router
reported 0 violations and no connectivity error in both of those routes. A detailed route of one
round in a fresh session on the final database, run to see whether the router's own connectivity
check names the open nets, ended without an error, so the router does not see these opens. The
fresh-session retry of 51de029 therefore ends the stops but does not keep the trunk whole: the
sign-off's open-net check is the only one that finds them. Nets routed from their guides with no
wire left came out whole each time (signoff-6c, -7c), so every ECO round now destroys the wires of
all trunk nets before its first route (signoff-7e: 28 nets, routing and LVS clean after the round
that broke them on signoff-7d).

Trials beside the run
---------------------

Two tree-stage trials ran on placed databases while the run went on. Neither is in the run.

- Split proxy gates (branch ``cts-split-gates``, on signoff-7's ``2_place.odb``). Each proxy's gated
  clock also runs its slice's FIFO sides and port B of its prefetch macro, up to 2.7 mm from the
  gate in the band; below the gate they made a climb of up to ten levels, and the
  ``utmi_clk_proxy2`` group then raised the target for every clock. With a copy of the gate beside
  the 92 to 93 loads above the band, on the slice's ``utmi_clk`` tap, the tree stage gave utmi_clk
  2.173 to 2.532 ns (skew 0.359 against 0.665) and a target of 2.353 ns, but ``core_clk_link`` went
  0.37 ns over the target (mean 2.725 ns) because the balancing lifts groups from the top down and
  the row gates below the link gate add their pads after it; all-clock skew was 0.818 ns. The split
  needs the balancing to work from the deepest groups up before it can go in.
- Small leaf drivers on always-on trees (on signoff-6's placement): the builder took
  ``sg13g2_buf_4`` up to 0.08 pF instead of 0.03 on trees that no gate shuts. 221 of the 250
  ``sg13g2_buf_8`` leaves became ``sg13g2_buf_4``, pads rose from 265 to 326, the slowest clock
  edge from 0.104 to 0.144 ns and the all-clock skew from 0.677 to 0.684 ns. From signoff-6c's
  idle run, where a ``sg13g2_buf_8`` tree buffer draws about 8.5 uW of internal power and a
  ``sg13g2_buf_4`` about 4.2 uW, that saves about 0.8 mW, less the new pads, which brings the
  ratio to about 18.3 to 18.6%: short of 18%. The always-on flops' clock pins (4.2 mW of the
  10.3 mW idle figure) and the always-on trees (5.0 mW) set the floor; gating ``hclk`` with the
  AHB select and the free-running ``core_clk`` flops with their unit's gate are the remaining
  levers, both RTL changes.

What failed or went unchecked
-----------------------------

- Sign-off: routing, LVS, parasitics and DRC on the three open trunk nets; electrical on one macro
  output; crossings on a stale configuration item. The last two are mended in the flow and the
  configuration after 51de029 (signoff-7d passed both); the trunk nets are routed from their guides
  in every ECO round since, which signoff-7e tried on one round only: no full run has used it.
- The ``test_clk`` skew in ``shift`` (0.665 ns) and idle power (19.6%), each missed on three runs.
- The clock report ran on the database with three open trunk nets, so the arrivals below those nets
  are on partial parasitics.
- DRC was not run on signoff-7c, -7d or -7e.
- ``signoff run --release`` was not run.

