Runs
====

One row per run that decided something. Slack is at the slow corner (``slow_1p08V_125C``) with 5%
derates and the SDC's uncertainty, functional mode, before the clock tree with ideal clocks.
Area is standard-cell area without fill. Each row names the record that explains it.

A run repeats exactly only on the same machine at the same thread count. A rebuild of 19507ad
(``make signoff NUM_THREADS=11``, 150 minutes) on a second machine of the same kind met signoff-8's
figures within the record's tolerance (SIGNOFF PASS with 30 checks, setup +0.219 ns, hold +0.059
ns, idle power 19.7%, ``test_clk`` skew in ``shift`` 0.557 ns, gate spread 99 ps), but its router
went 33,559, 9,665, 7,999, 140, 4, 3, 3, 0 violations, it left one antenna net after the route
stage's three antenna rounds, which the ECO shift round cleared, and its ECO func round buffered no
macro output where signoff-8 buffered six. The route stage now says how many antenna nets it leaves
to the ECO rounds, which repair antennas after each of their routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Worst setup slack (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1, ``EP_CONTEXTS`` 16
     - synthesis
     - not timed
     -
     -
     -
     -
     - 1,177,795 (62,080 cells)
     - :doc:`synthesis_size`
   * - synth-2, ``EP_CONTEXTS`` 8
     - synthesis
     - not timed
     -
     -
     -
     -
     - 1,131,724 (60,352 cells)
     - :doc:`synthesis_size`
   * - place-1, slices as wide as the macros
     - global route estimate
     - -0.171 (core_clk)
     -
     - not run
     - 11,053
     - not run
     -
     - :doc:`placement`
   * - place-2, west corridor of 60 um
     - global route estimate
     - -0.066 (core_clk)
     -
     - not run
     - 2,322
     - not run
     -
     - :doc:`placement`
   * - place-3, slices widened, link unit sized from its cells
     - detailed placement, global route estimate
     - +0.022 (core_clk)
     - 0
     - not run
     - 0
     - not run
     - 1,446,839 (73,257 cells with ties and repair buffers)
     - :doc:`placement`
   * - mutants-1
     - mutation testing
     -
     -
     -
     -
     -
     -
     - :doc:`mutants`
   * - route-1
     - routed, GDS
     - -4.834 (core_clk, sign-off)
     - -162.4 (sign-off, setup)
     - -0.174 (fast), -1.511 (shift)
     - 0
     - 0 router violations
     - not recorded
     - :doc:`route1`
   * - synth-3, frozen RTL (63b2133)
     - synthesis
     - not timed
     -
     -
     -
     -
     - 1,183,729 (61,571 cells)
     - :doc:`synthesis_size`
   * - synth-gates, clock gates in the proxies, receiver and register block
     - synthesis
     - not timed
     -
     -
     -
     -
     - 1,189,603 (62,230 cells)
     - :doc:`clock_gates`
   * - place-4, frozen RTL, sign-off's parasitics in the estimate
     - detailed placement, global route estimate
     - +0.014 (core_clk)
     - 0
     - not run
     - 14
     - not run
     - 2,466,443 with macros (61%)
     - :doc:`route2`
   * - route-2 A to C, tree without SRAM lead
     - global route (A stopped with 5,856 edges over)
     - -2.039 (core_clk, C)
     - -51.1 (C)
     - -1.380 slow, -1.231 fast (C)
     - 0 (B, C)
     - not run
     - 2,735,000 with macros (68%) after the tree
     - :doc:`route2`
   * - route-2 D, SRAM pins 0.9 ns ahead
     - global route, then detailed routing
     - -1.249 (core_clk)
     - -43.3
     - -0.949 slow, -1.143 fast
     - 0
     - see record
     - 2,725,582 with macros (67%) after the tree
     - :doc:`route2`
   * - tree-1, tree builder on ``sg13g2_buf_8`` with a ``sg13g2_buf_16`` root
     - global route
     - -3.285 (core_clk)
     - -94.5
     - -0.417 slow, -0.512 fast
     - 0
     - not run
     - clock buffers 184,664, hold buffers 28,446
     - :doc:`clock_buffers`
   * - tree-2, tree builder on ``sg13g2_buf_8`` only
     - global route, six rounds of detailed routing
     - -0.640 (core_clk)
     - -11.3
     - 0.000 slow, -0.234 fast
     - 0
     - 451 router violations after six rounds (stopped)
     - clock buffers 135,233, hold buffers 26,405
     - :doc:`clock_buffers`
   * - grt-2, repair in two rounds and antennas at global route, on signoff-3's tree
     - global route, eleven rounds of detailed routing (stopped)
     - -0.175 (core_clk)
     - -0.52
     - 0.000 slow, -0.137 fast
     - 0
     - 475 router violations after eleven rounds (stopped)
     - 270 more hold buffers than signoff-3
     - :doc:`global_route`
   * - signoff-1, ``make signoff`` from a clean checkout (0e99c80), ``ROUTE_END_ITER=12``
     - eleven rounds of detailed routing (stopped)
     - -7.451 (core_clk, global route)
     -
     - -0.414 slow, -0.506 fast (global route)
     - 0
     - 2,460 router violations after eleven rounds
     - clock buffers 218,757
     - :doc:`signoff`
   * - signoff-2, ``make signoff`` from a clean checkout (0200bf7)
     - routed, GDS, sign-off run in part
     - -2.899 (core_clk, sign-off)
     - -49.03 (sign-off)
     - -0.162 slow, -0.148 fast (sign-off)
     - 0
     - 0 router violations, 0 antenna nets
     - 2,652,811 with macros (66%)
     - :doc:`signoff`
   * - signoff-3, ``make signoff`` from a clean checkout (431fd30)
     - detailed routing (see record)
     - -1.275 (core_clk, global route)
     - -10.26
     - -0.021 slow, -0.253 fast (global route)
     - 0
     - see record
     -
     - :doc:`signoff`
   * - signoff-4, ``make signoff`` from a clean checkout (6b1f00e)
     - detailed routing (see record)
     - -0.175 (core_clk, global route)
     - -0.52
     - 0.000 slow, -0.137 fast (global route)
     - 0
     - see record
     -
     - :doc:`signoff`
   * - signoff-5, ``make signoff`` at 802addc from signoff-4's stages (6b1f00e), ``ROUTE_END_ITER=12``
     - routed (13 rounds, capped), GDS, full sign-off run
     - -2.261 (core_clk, sign-off)
     - -48.89 (sign-off)
     - -0.090 slow, -0.081 fast (sign-off, func)
     - 0
     - 257 router violations, 35 antenna nets, 59 drc markers, 31 LVS shorts
     - 1.7416e6 (sign-off figure cell_area_um2)
     - :doc:`signoff`
   * - signoff-6, the same route without a cap (802addc)
     - detailed routing (see record)
     - -0.175 (core_clk, global route)
     - -0.52
     - 0.000 slow, -0.137 fast (global route)
     - 0
     - see record
     -
     - :doc:`signoff`
   * - synth-4, FIFO row gates, one-hot read selects, shared crossing resets
     - synthesis
     - not timed
     -
     -
     -
     -
     - 1,184,564 (58,687 cells)
     - :doc:`fifo_storage`
   * - power-1, signoff-5's power by clock domain and unit (no rebuild)
     - power analysis of the final database
     -
     -
     -
     -
     -
     -
     - :doc:`power_breakdown`
   * - synth-mux, through source after every tunnel frame (c2152da)
     - synthesis
     - not timed
     -
     -
     -
     -
     - 1,190,401 (59,273 cells)
     - :doc:`through_slot`
   * - synth-slice, the utmi_clk side of each port slice behind its proxy gate
     - synthesis
     - not timed
     -
     -
     -
     -
     - 1,154,326 (57,936 cells), the same as before it
     - :doc:`clock_gates`
   * - synth-6, the RTL changes after freeze with the proxy gate over its slice (f9f5e4e)
     - synthesis
     - not timed
     -
     -
     -
     -
     - 1,152,742 (57,829 cells)
     - :doc:`rtl_changes`
   * - place-8, synth-6 with the tunnel fences holding their macros (f9f5e4e, 4 threads)
     - placement, global route estimate
     - -0.001 (core_clk)
     - -0.001
     - not run
     - 0
     - not run
     - 57.02% at floorplan
     - :doc:`closure`
   * - grt-4, place-8's netlist with signoff-5's tree builder (development build, 4 threads)
     - global route
     - 0.000 (every clock, after two repair rounds)
     - 0
     - 0.000 slow and fast
     - 0
     - not run
     -
     - :doc:`closure`
   * - route-4, grt-4 without a router cap (8 threads)
     - detailed routing, antenna rounds
     - not extracted
     -
     -
     - 0
     - 0 router violations in round 5
     -
     - :doc:`closure`
   * - synth-7, one ingress select register (d4224a2)
     - synthesis, floorplan
     - not timed
     -
     -
     -
     -
     - 1,145,938 (57,565 cells), 56.81% at floorplan
     - :doc:`rtl_changes`
   * - place-9, synth-7 in the CI trial of 082e3aa (fresh clone, 8 threads)
     - placement, global route estimate
     - +0.058 (core_clk)
     - 0
     - not run
     - 0
     - not run
     - 56.81% at floorplan
     - :doc:`closure`
   * - place-5, tunnel fences hold their macros and ingress FIFO cells keep a free site, on
       signoff-5's netlist
     - routed (cap of ten rounds, clean after five), flow's extraction
     - -0.095 (core_clk, flow's extraction); met at global route
     - -0.165
     - -0.046 slow, -0.052 fast (flow's extraction)
     - 0
     - 0 router violations, 1 antenna net
     - 2,653,154 with macros (66%)
     - :doc:`fences`
   * - place-6, as place-5 with each synchronizer whole in one scan chain
     - routed (cap of ten rounds, clean after six), flow's extraction
     - -0.741 (core_clk, flow's extraction); -0.503 at global route
     - -2.814
     - -0.160 slow, -0.079 fast (utmi_clk, flow's extraction)
     - 0
     - 0 router violations, 0 antenna nets
     - 2,659,762 with macros (66%)
     - :doc:`fences`
   * - signoff-6, ``make signoff`` from a clean checkout (9b86868), 10 threads
     - ECO shift round (router stopped with DRT-0206 on four trunk nets)
     - -0.005 after the func round (flow's extraction); met at global route
     -
     - met after the func round; -0.062 fast in shift before its round
     - 0
     - 0 router violations after routing and after the func round
     - not written
     - :doc:`signoff6`
   * - signoff-6b, signoff-6 continued from its func round (6ff3059, de889dd)
     - sign-off
     - met (sign-off, three trunk nets partly extracted)
     - 0
     - met (sign-off)
     - 0
     - three trunk nets open, 9 M4.d markers at their stubs
     - 1,640,200 (sign-off's cell area)
     - :doc:`signoff6`
   * - signoff-6c, signoff-6b with the three open nets routed again (c5174d9)
     - checks named in its record
     - +0.321 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - clean (drc, routing, antenna, lvs)
     - as signoff-6b
     - :doc:`signoff6`
   * - signoff-7, ``make signoff NUM_THREADS=11 RECORD=1`` from a clean checkout (51de029), the
       run of record
     - sign-off, uninterrupted
     - +0.115 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - three trunk nets open after the ECO rounds (routing, lvs, parasitics), 5 M4.d and M5.d
       markers at their stubs (drc)
     - 1,628,400 (sign-off's cell area)
     - :doc:`signoff7`
   * - signoff-7c, signoff-7's last ECO database with the three open nets routed again in a
       fresh session (84432b5, by hand)
     - checks named in its record
     - +0.115 (sign-off)
     - 0
     - +0.035 (sign-off)
     - 0
     - clean (routing, antenna, lvs); drc not run
     - as signoff-7
     - :doc:`signoff7`
   * - signoff-7d, signoff-7c with one more func round that buffered two macro outputs (84432b5,
       by hand)
     - checks named in its record
     - met (sign-off slack)
     - 0
     - met (sign-off slack)
     - 0
     - the same three trunk nets open again
     - as signoff-7
     - :doc:`signoff7`
   * - signoff-7e, signoff-7c with the func round of signoff-7d routing every trunk net from its
       guides (by hand)
     - checks named in its record
     - met (sign-off slack)
     - 0
     - met (sign-off slack)
     - 0
     - clean (routing, antenna), lvs; drc not run
     - as signoff-7
     - :doc:`signoff7`
   * - signoff-8, ``make signoff NUM_THREADS=11 RECORD=1`` from a clean checkout (9c07782), the
       run of record
     - sign-off, uninterrupted; SIGNOFF PASS, and PASS with the release bars
     - +0.215 (sign-off)
     - 0
     - +0.061 (sign-off)
     - 0
     - clean (routing, antenna, lvs, drc)
     - 1,627,900 (sign-off's cell area)
     - :doc:`signoff8`
   * - power-9, the shared reset handshakes and the wider register-block gate (RTL of 5f7a717),
       clock tree and global route at 6 threads
     - global route; power estimate 16.8% (signoff-8's global route by the same estimate 19.6%)
     - -0.034 (estimate)
     - -0.066
     - met (estimate)
     - 0
     - not routed
     - 2,050,593 at synthesis (57,177 cells)
     - :doc:`power_recovery`
   * - signoff-9, ``make signoff NUM_THREADS=11 RECORD=1`` from a clean checkout (2e894be), the
       shared reset handshakes
     - sign-off, uninterrupted; SIGNOFF FAIL on slack and clocks; idle power 16.8%; clock report
       missed (utmi_clk skew 0.876 ns)
     - -1.986 (sign-off)
     - -88.26
     - met (sign-off)
     - 0
     - clean (routing, antenna, lvs, drc)
     - 1,624,300 (sign-off's cell area)
     - :doc:`signoff9`
   * - tree-10, the tree builder of c6d8f8a (pad cap, early-subtree window, leaf reach, long tree
       nets on the trunk rule) on signoff-9's placement, ``make power-estimate NUM_THREADS=4``
     - global route; power estimate 16.6% (idle 8.754 of 52.881 mW); tree stage all sinks 2.165 to
       2.592 ns slow (skew 0.426 ns), slowest edge 0.103 ns
     - met (estimate)
     - 0
     - met (estimate)
     - 0
     - not routed
     - 2,050,593 at synthesis (57,177 cells)
     - :doc:`clock_trees`
   * - signoff-10, ``make signoff NUM_THREADS=11 RECORD=1`` from a clean checkout (c6d8f8a), the
       ECO gate and the tree builder of tree-10
     - sign-off, uninterrupted; SIGNOFF FAIL only on two pending rows left from signoff-9 (every
       item passed); idle power 16.6%; clock report missed ``utmi_clk`` skew (0.682 ns)
     - +0.042 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - clean (routing, antenna, lvs, drc)
     - 1,624,600 (sign-off's cell area)
     - :doc:`signoff10`
   * - signoff-11, the port mends and 0.2 ns of shift port skew (layout stages at the content of
       965f6dc, ``make signoff NUM_THREADS=8 RECORD=1`` at 31a4abd)
     - sign-off; SIGNOFF FAIL on output hold in ``shift`` at the fast corner (four UTMI outputs,
       -0.005 ns); utilization 58.76%; power ratio timed out
     - +0.016 (sign-off)
     - 0
     - -0.005 (sign-off, shift output hold); +0.059 elsewhere
     - 0
     - clean (routing, antenna, lvs, drc)
     - 1,736,100 (sign-off's cell area)
     - :doc:`signoff11`
   * - signoff-12, signoff-11's stages to detailed route, ECO rounds
       timing one corner a session (857daba content), ``make signoff NUM_THREADS=8 RECORD=1`` at
       484b98f
     - sign-off; SIGNOFF PASS (28 checks) and the release run passed; utilization 58.76%; power
       ratio 17.2% with the idle ``utmi_clk`` domain over its budget
     - +0.016 (sign-off)
     - 0
     - +0.040 (sign-off, shift output hold at the fast corner)
     - 0
     - clean (routing, antenna, lvs, drc)
     - 1,736,250 (sign-off's cell area)
     - :doc:`signoff12`
   * - signoff-13, the three mends after signoff-12 (ebec221 content), ``NUM_THREADS=8``
     - ECO rounds, stopped: routed with 0 violations, then the func rounds' ``sg13g2_buf_1``
       fanout buffers on the reset nets; utilization 59.72%
     - -1.187 (last ECO func round, extracted)
     - not kept
     - not kept
     - 0
     - 0 router violations, 0 antenna nets at detailed route
     - 66,332 cells after synthesis
     - :doc:`signoff13`
   * - signoff-14, main's RTL with every mend at the ports (06fd1d9), ``NUM_THREADS=8``
     - global route, stopped in its first incremental route (clock nets losing the double-width
       rule around slice 2); utilization 62.72%
     - -0.007 (placement)
     - -0.007 (placement)
     - not timed
     - 0
     - not routed
     - 72,011 cells after synthesis
     - :doc:`signoff14`
   * - signoff-15, main's RTL with the descriptor record pool (5580c08), ``NUM_THREADS=8``
     - detailed route, 0 router violations after four optimization rounds; antenna rounds under
       way when recorded; utilization 64.31%
     - -0.007 (global route)
     - -0.007 (global route)
     - met (global route estimates)
     - 0
     - 0 router violations; 44 antenna nets before the antenna rounds
     - 76,321 cells after synthesis
     - :doc:`signoff15`
   * - signoff-16, 7882725 rebuilt from an empty build folder, ``NUM_THREADS=8``; ECO func round
       trials at ``NUM_THREADS=5``
     - first ECO func round: routed with 0 router violations and 1 antenna net, figures up to
       global route equal to signoff-15's; the func round of 7882725 left setup worse once routed
     - -0.307 (routed, extracted, before the ECO rounds)
     - not read
     - met (routed, extracted, func)
     - 0
     - 0 router violations, 1 antenna net after the route stage
     - 76,321 cells after synthesis
     - :doc:`signoff16`
   * - signoff-17, 6246dcb from an empty build folder, ``NUM_THREADS=8``; ECO func round trials on
       signoff-16's routed database
     - detailed route; its first ECO func round was still running. On signoff-16's database the
       func round with global-route estimates left -0.202 ns on 3 endpoints (the round of 7882725
       -0.469 ns on 29), and a second func round on that result met setup and hold at both corners
       with 20 slew misses left
     - -0.380 (routed, extracted, before the ECO rounds)
     - not read
     - met (routed, extracted, func)
     - 0
     - 0 router violations, 0 antenna nets after the route stage
     - 76,558 cells after synthesis
     - :doc:`signoff17`
