First end-to-end sign-off runs
==============================

``make signoff`` rebuilds synthesis, floorplan, placement, the scan chains, the clock trunk and
trees, global and detailed routing, antenna repair, fill and the GDS, then runs ``signoff run
signoff/istres_utr.toml`` (every check, ``func`` and ``shift``, at the slow, typical and fast
corners) and the project's own checks. Signoff-1 to signoff-4 were started from a fresh clone with
an empty build folder (0e99c80, 0200bf7, 431fd30, 6b1f00e). Signoff-5 (below) is the run of record:
the first whose sign-off run reported; the others are kept for what they decided.

Signoff-1 and signoff-2
-----------------------

Signoff-1 (0e99c80, ``ROUTE_END_ITER=12``) built the clock tree with ``sg13g2_buf_8`` and
``sg13g2_buf_16``: 6,177 clock buffers of 218,757 um2 and 2,168 hold buffers, core_clk at -0.801 ns
after the tree and -7.451 ns at global route. Its detailed routing stood at 2,460 violations after
eleven rounds and was stopped in the twelfth, since tree-2 (:doc:`clock_buffers`) had shown a
cheaper tree. It reached no sign-off run.

Signoff-2 (0200bf7, tree-2's ``sg13g2_buf_8`` tree, the router's default of 64 rounds) was routed
clean: router violations per round 56133 21198 19286 2278 527 185 131 72 53 53 43 24 24 0, then
two antenna rounds to ``route: 0 nets over the antenna ratio`` and ``route: 0 router violations``.
Global route read -0.634 ns on core_clk; the routed layout read -3.038 ns in the flow's own
extraction. Its sign-off run passed lock, design, size, structure, placement, grid, equiv, antenna,
bench, parasitics, corners, coverage, exceptions, constrained, sdc, power, macros, routing,
gatesim, ir and lvs, and failed crossings on one unlisted bit: synthesis keeps the receive FIFO's
top Gray bit as the equal ``wr_binary[5]``, which the crossing list now names (431fd30). Slack
(setup -2.899 ns, 122 endpoints; hold -0.162 ns), electrical (15 slew and 10 capacitance misses)
and clocks (clock pin slew 224 ps at typical against 150 ps, 13 pins) were open. Its build folder
was lost with the machine before the mutants, decks and own checks had reported, and its figures
above come from its console output as it ran; signoff-3 repeats it at 431fd30.

Signoff-3
---------

``make signoff NUM_THREADS=8`` in a fresh clone at 431fd30, started at 22:56 with an empty build
folder. Stage ends by the databases' times: synthesis and floorplan 22:56, placement 23:16, clock
tree 23:28, global route 23:37. Placement and the tree gave the same figures as signoff-2
(core_clk +0.014 ns at placement, 2.762 ns mean latency and -0.450 ns after the tree); global
route did not: -1.275 ns on core_clk against signoff-2's -0.634 ns, on the same thread count.
Whether the two trees differed below those figures or the repair varied is not known, since
signoff-2's build folder is lost; signoff-4 (below) repeated grt-2's global route to the
picosecond from the same tree on another thread count.
Why the slack is lost after the repair is in :doc:`global_route`.

Detailed routing (the router's default of 64 rounds), violations after each round:

.. code-block:: none

   57886 22938 20888 4239 2169 1547 1143 796 613 428 276 272 142 142 88 86 86 162 77 49 49
   28 28 27 27 27 21 21 18 18 18 18 18 18 16 16 16 16

Signoff-2 reached 0 in its fourteenth round; signoff-3 stood at 18 to 16 from its twenty-ninth
(Metal2 spacing and shorts, one Metal3 short and one Metal4 spacing in the 27 of its
twenty-fourth), at four to five minutes a round while a second build shared the machine. It was
stopped in its 39th round, with no routed database written, so that its threads went to a CI trial
and to signoff-4: its remaining rounds and the sign-off run could not end in the time left.
Signoff-3 therefore reached no sign-off run, and no ``make signoff`` has yet completed.

Signoff-4
---------

``make signoff NUM_THREADS=8`` in a fresh clone at 6b1f00e (global-route repair in two rounds,
:doc:`global_route`), started at 02:34 with an empty build folder. Placement and the tree gave
signoff-3's figures again; global route ended at 03:30 with grt-2's figures exactly:

.. code-block:: none

   grt: slow  core_clk     setup WNS   -0.175 ns  TNS     -0.521 ns
   grt: fast  core_clk     hold  WNS   -0.137 ns  TNS     -0.354 ns
   grt: fast  utmi_clk     hold  WNS   -0.068 ns  TNS     -0.321 ns

Its detailed routing started from the saved guides, with 56,482 violations after the first round
as in grt-2 (22,716 after the second), and was stopped in its third round for lack of time; it has
no routed or sign-off figure. Its build folder up to ``4_grt.odb`` was kept. Grt-2's routing of the same guides stood at 475 violations after eleven rounds, where
signoff-3 stood at 276, so the two-round repair may cost the router some rounds.

Signoff-5
---------

Signoff-5 continues signoff-4. Its stages up to ``4_grt.odb`` are signoff-4's, built from an empty
build folder in a fresh clone at 6b1f00e (synthesis and floorplan 02:35, placement 02:59, clock tree
03:12, global route 03:30). A second clone at 802addc, which changes only ``README.md`` and
``runs/`` after 6b1f00e, got copies of those databases and their input hashes in its build folder,
and ``make signoff NUM_THREADS=7 ROUTE_END_ITER=12`` there found every stage before routing up to
date and went on from the route stage. The round cap was set so that the sign-off run could report
in the time left: signoff-3 had needed more than three hours in detailed routing and had not ended.

Detailed routing, 06:51 to 09:17, thirteen rounds (the cap counts from round 0), violations after
each round:

.. code-block:: none

   56482 22716 20946 3986 2576 1530 1383 1059 888 729 475 298 257

   route: antenna rounds skipped, the route has 257 router violations
   route: 35 nets over the antenna ratio
   route: 257 router violations

The flow's last report on the routed layout (``flow/finish.tcl``, its own extraction):

.. code-block:: none

   final: slow  core_clk     setup WNS   -2.369 ns  TNS    -62.446 ns
   final: slow  utmi_clk     hold  WNS   -0.129 ns  TNS     -0.294 ns
   final: fast  core_clk     hold  WNS   -0.045 ns  TNS     -0.064 ns
   final: fast  utmi_clk     hold  WNS   -0.099 ns  TNS     -0.327 ns

.. figure:: pictures/signoff5.png

   Signoff-5's routed layout (``build/flow/final.png`` from ``flow/finish.tcl``, scaled to 1,000
   pixels): two-port prefetch macros and single-port retransmit macros in two rows of pairs; the router's
   markers lie near (1,600, 1,100) um and (2,000, 440) um, with the origin at the lower left.

Final database, GDS and hand-off SDC were written by 09:20; the sign-off run started then with
seven jobs. Its lines as printed (the long item lists shortened here):

.. code-block:: none

   signoff 1.6d: istres_utr (block, ihp-sg13g2)
   PASS  lock, design, size, structure, placement, grid, equiv, bench, parasitics, corners,
         coverage, constrained, sdc, exceptions, macros, power, gatesim, ir, mutants, rtl
   FAIL  antenna      0 of 1 items passed: 35 nets break an antenna rule; worst _07488_ on Metal3
                      at u_ingress_fifo0.rd_gray[0]/D (ratio 294.96, at most 200.00)
   FAIL  crossings    15 of 16 items passed: nothing fails under the pending row
                      istres_utr:crossings: remove the row
   OPEN  electrical   9 of 19: slow corner 23 slew pins over (worst wire14809/A 4.338 ns against
                      2.507) and 10 capacitance pins (worst u_tunnel0.u_link_state.told_general[3]/Q
                      414 fF against 300); typical 2 slew (u_prefetch_buf2.u_macro/A_ADDR[1]
                      0.5065 ns against 0.476) and 7 capacitance; fast 2 capacitance
   OPEN  slack        35 of 42: setup func slow -2.2614 ns, u_ingress_fifo3.rd_binary[0]/Q to
                      u_tunnel3.u_ingress.buffer_data[28]/D, 105 of 32,159 endpoints, 48.89 ns in
                      all; hold func -0.090 ns slow (u_proxy0.u_transmitter.pref_read/Q to
                      u_prefetch_buf0.u_macro/B_MEN), -0.061 ns typical, -0.081 ns fast
                      (u_proxy1.u_transmitter.pref_addr[7]/Q to u_prefetch_buf1.u_macro/B_ADDR[7]);
                      hold shift -0.103 ns slow (16 endpoints), -0.061 ns typical, -0.081 ns fast
                      (29 endpoints)
   OPEN  clocks       20 of 22: clock pin slew 586.8 ps at the typical corner against 150 ps,
                      12 of 15,761 pins (worst u_tunnel0.u_link_state.queued_general[4]/CLK),
                      func and shift
   FAIL  routing      4 of 13: 65 shorts; rule markers Metal2 spacing 52, Metal2 short 144,
                      Metal3 spacing 6 and short 18, Metal4 spacing 3 and short 12, Metal5
                      spacing 5 and short 3
   FAIL  lvs          10 of 11: 31 shorts (VDD and VSS among them)
   FAIL  drc          3 of 8 items passed, 2858 s: M2.a 4, M2.b 39, M3.b 4, M4.b 2, M5.b 10;
                      of the 60 markers in the back-end report, 58 lie within (1,500-1,700,
                      1,000-1,200) um and 2 within (1,900-2,100, 400-500) um
   ERROR record       0 of 1: runs/signoff.csv has no row for istres_utr
   figures: synth_cells=61563 die_area_um2=4.1326e+06 core_area_um2=4.0421e+06
            cell_area_um2=1.7416e+06 wire_length_um=6.9978e+06 power_mw=56.828 period_ns=8.695
            setup_slack_ns=-2.2614 hold_slack_ns=-0.10297 timed_endpoints=69913 exceptions=29
   SIGNOFF FAIL istres_utr (not signed off): 21 passed; failed: crossings, routing, antenna, drc,
            lvs, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
            faults

The run ended at 10:08 (drc took 2,858 s of it, with one of the kit's rule files in one thread for
about 45 minutes). ``make signoff`` then ran the own checks in order, and ended at 10:35 with
this summary (``build/own_checks/signoff.summary``; ``finish`` counts the route stage too):

.. code-block:: none

   finish                 pass    9332 s
   signoff-run            FAIL    2866 s
   scan-flush             pass       3 s
   xcheck                 pass       2 s
   power-ratio            FAIL    1456 s
   count-topmetal2        pass       3 s
   check-reset-domains    pass       1 s
   check-floorplan        FAIL       6 s
   clock-report           FAIL     102 s

- Scan flush: 15,761 flops, all on the ten chains (five of 1,313 on core_clk, two of 3,604 on
  utmi_clk, 85 on link_tx_clk, 1,237 on link_rx_clk, 666 on hclk), each traced and flushed.
- Four-state reset run: resets released by 231 ns, 34 control outputs read in 3,478 samples, none
  unknown. TopMetal2: 0 shapes in the GDS. Reset domains: 4,723 flops with asynchronous reset or
  set, each cleared only by its own domain's reset.
- Power ratio on the final netlist with parasitics, typical corner: idle 26.455 mW, workload
  73.163 mW, idle 36.2% of full load against 18%. Clock power is 17.736 mW of the idle figure and
  34.353 mW of the workload's: in idle the tree still draws half of its full-load power. The
  earlier 20.2% was measured on the placed netlist without a tree.
- Floorplan: 57.74% against 56%, the listed miss of the frozen outline.
- Clock report on the routed layout:

.. code-block:: none

   corner clock        registers  insertion   earliest      skew
   slow   core_clk          6573      3.462      1.807     1.656  FAIL  FAIL
   slow   hclk               666      2.849      2.665     0.184  FAIL
   slow   link_rx_clk       1237      2.824      2.431     0.393  FAIL
   slow   link_tx_clk         85      2.576      2.261     0.315
   slow   utmi_clk          7212      3.159      2.153     1.005  FAIL  FAIL
   fast   core_clk          6573      1.638      0.782     0.856  FAIL
   fast   utmi_clk          7212      1.339      0.939     0.400
   (fast hclk, link_rx_clk and link_tx_clk left out here: 1.230, 1.196 and 1.140 ns insertion,
   0.095, 0.116 and 0.127 ns skew, all met)

   gate             slow       fast
   tunnel0         1.081      0.476
   tunnel1         1.103      0.487
   tunnel2         1.026      0.434
   tunnel3         1.047      0.445
   link            1.158      0.540
   regs            1.038      0.438
   spread          0.132      0.106

   core_clk flops behind a regional gate: 6002 of 6565, 91.4%
   clock_report: 7 targets missed

  The six regional gates arrive within 132 ps (slow) and 106 ps (fast) of one another, and 91.4%
  of core_clk flops sit behind them: the trunk plan holds. Insertion delay and skew miss on
  core_clk and utmi_clk: core_clk's earliest sink is a prefetch macro's port A clock
  (``u_prefetch_buf0.u_macro/A_CLK``, 1.807 ns) and its latest a flop of tunnel 1's transmit unit
  (3.462 ns); utmi_clk's latest sinks are in the free and ingress FIFOs.

Static IR drop (``ir``, from the 407 VDD and 380 VSS feed points): 0.18% on VDD and 0.15% on VSS.

``runs/signoff.csv`` holds signoff-5's figures for the ``record`` check. It is written by ``signoff
run signoff/istres_utr.toml --record``, run on signoff-5's build folder twice with ``--only``
(size, bench, routing, power, slack, exceptions and constrained; then placement and grid), which
gave the same figures as the full run above.

What the figures say:

- The crossings check now passes: the row that listed ``wr_binary[5]`` as a miss is removed.
- Of the routing check's 243 markers, 201 lie within (1,500-1,700, 1,000-1,200) um, in the ingress
  FIFO of tunnel 3 (``u_ingress_fifo3.storage``, its read multiplexer and the clock leaves there),
  36 within (1,900-2,100, 400-500) um in the ingress FIFO of tunnel 1, and 6 near (700, 1,100) um.
  The LVS shorts that the run printed first lie in the same two FIFOs. The antenna nets are the
  ones that the skipped post-route antenna rounds would have repaired.
- The worst setup path is signoff-2's: ``u_ingress_fifo3.rd_binary[0]`` through three
  ``sg13g2_buf_1`` of the read pointer's fanout, then ``u_ingress_fifo3.cell_182``
  (``sg13g2_nand2_1``, 169 fF, 1.425 ns) and ``cell_185`` (``sg13g2_a22oi_1``, 108 fF, 1.813 ns) of
  the read multiplexer, to ``u_tunnel3.u_ingress.buffer_data[28]``. Global route read -0.175 ns on
  the same netlist: the wires that the router laid in the crowded FIFO are longer than the guides,
  and no repair follows the router.
- The hold misses are on the prefetch macros' port B inputs (macro input hold) and, in
  ``shift``, on reset-handshake synchronizers; the flow's fast-corner estimate had 0.045 ns on
  core_clk.

Signoff-6: the same route without a cap
---------------------------------------

``make signoff NUM_THREADS=8`` in signoff-4's own build folder at 802addc went on from the same
``4_grt.odb`` with the router's default of 64 rounds, from 04:57. Its rounds gave the same counts as
signoff-5's through the thirteenth, on another thread count, and then:

.. code-block:: none

   166 157 125 124 124 80 70 60 49 39 39 39 39 39 32 31 30 30 27 25 25 25 23 23 23 23 20 19 19
   18 18 18

It stood at 18 to 20 violations from its 40th round, as signoff-3 had at 16 to 18, and was ended
in its 46th round (about 10:40) so that the records could land; it wrote no routed database. The
router thus stalls at a few violations on both global routes; where those last markers lie was not
read, since the router writes its report only at its end. Signoff-5's markers, 13 rounds in, are in
the ingress FIFOs of tunnels 3 and 1.

The ECO stage on signoff-2's layout
-----------------------------------

``flow/eco.tcl`` (repair on sign-off's parasitics, then only the changed nets routed again) was
started on signoff-2's ``4_route.odb`` outside the build folder. Before the round it read
-3.038 ns setup on 180 endpoints and -0.202 ns slow, -0.161 ns fast hold. ``repair_design``
inserted 161 buffers and resized 256 cells, ``repair_timing`` brought setup to +0.043 ns in its
own estimate (121 cells resized) and inserted 298 hold buffers, and 1,849 nets lost their wires.
The run ended with the machine during its detailed routing, so there is no routed figure after the
round. The stage is in ``flow/route.mk`` (``make eco``) but not in the chain to the final layout.

Next steps
----------

- The ingress FIFOs of tunnels 3 and 1 are where the router stalls, where the drc and LVS markers
  lie, and where the worst setup path runs. Their storage flops and read multiplexers need room at
  placement (padding or a lower density over those units), so that the router converges and the
  read multiplexer's wires stay near the guides; the change is judged at global route and in the
  first router rounds before a full run.
- The ECO stage (``flow/eco.tcl``) on an uncapped routed layout, to its routed figures; into the
  chain if it holds them. It is where the setup loss after routing (-0.175 ns at global route,
  -2.261 ns signed off) and the macro input hold misses are to be repaired.
- A route without a cap, so that the antenna rounds after routing run.
- Clock pin slew on 12 leaves and the core_clk latency in ``flow/cts.tcl``.
