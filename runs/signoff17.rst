Signoff-17: main's RTL with the NAK mend to detailed routing, and the ECO func round (not finished)
====================================================================================================

Signoff-17 lays out 6246dcb, whose RTL adds the NAK mend of ``tunnel_transmit`` to 7882725, from an
empty build folder in a fresh clone (``make route NUM_THREADS=8``). The flow up to detailed routing
is that of 7882725. Beside it, the ECO func round was run to its end on signoff-16's routed
database (:doc:`signoff16`, the RTL of 7882725), first from the databases that signoff-16's trials
had saved before their last route, then with the changes of 99f88ac and after. Nothing after the
first func round has run on either layout, and there is no sign-off.

.. image:: pictures/signoff17_route_congestion.png
   :alt: routed layout of signoff-17 with the congestion map

The picture is signoff-17's routed database ``4_route.odb`` with the global router's congestion
map (``make congestion-map CONGESTION_DB=build/flow/4_route.odb``).

Stages up to detailed routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Signoff-17 (6246dcb)
     - Signoff-16 (7882725)
   * - synthesis
     - 76,558 cells
     - 76,321 cells
   * - floorplan
     - utilization 64.24%
     - utilization 64.31%
   * - placement, ``core_clk`` setup
     - -0.001 ns
     - +0.022 ns
   * - clock trees, slow corner, all clocks
     - 2.146 to 2.589 ns, skew 0.443 ns (``core_clk`` 2.210 to 2.589, skew 0.379)
     - 2.155 to 2.760 ns, skew 0.605 ns
   * - clock trees, ``core_clk`` setup after hold repair
     - -0.150 ns
     - -0.277 ns
   * - global route, every clock
     - setup and hold met at both corners, 0 overflow
     - ``core_clk`` -0.007 ns
   * - detailed route
     - 0 violations, 0 antenna nets
     - 0 violations, 1 antenna net

Synthesis, floorplan and placement took 60 minutes, the clock trees 42, global routing 16 and the
route stage 147 (``real 265m31s`` for ``make route``), with the trials below and the bench beside
them on the machine. The router went 56,677, 19,759, 18,038, 398, 18 and 0 violations, then left 36
antenna nets, which its antenna rounds took to 1 and then to 0. The route stage ends with 0 router
violations and no net over the antenna ratio. The congestion map of the routed database reads a
mean of 60.4% over the core, and again the upper slices' corners the most (tunnels 2 and 3, 75.5
and 75.8%, with 36.8 and 37.8% of their tiles at 80% or more).

Routed figures
--------------

The first ECO func round of signoff-17 (``make eco NUM_THREADS=8`` at 27d28e0, whose flow up to
detailed routing is that of 6246dcb, so no earlier stage ran again) read the extraction of the
routed database before its repairs:

.. code-block:: text

   eco func before: slow  setup WNS   -0.380 ns, 29 endpoints
   eco func before: slow  hold  WNS    0.000 ns, 0 endpoints
   eco func before: fast  setup WNS    0.000 ns, 0 endpoints
   eco func before: fast  hold  WNS    0.000 ns, 0 endpoints
   eco func: 29 setup and 0 hold endpoints missed, 218 slew or capacitance misses, 21 macro outputs near their limit

The ten worst endpoints are all tunnel 2's receive slot registers, from ``frame_open``
(``slot_endpoint[1][1]`` -0.380 ns, ``slot_count[0][7]`` -0.329 ns). The path passes five
``sg13g2_buf_1`` fanout buffers of the placement stage, two of them driving 137 and 185 fF at 0.870
and 1.167 ns of slew (``reports/5_eco_func_setup_before.rpt``). Signoff-16's worst path, in
tunnel 3's ingress, had the same kind of buffers. The electrical repair resized 93 cells and put
32 buffers in 100 nets (129 slew, 21 load and 5 fanout misses found), and 21 macro outputs got a
buffer. After that the round counted no setup miss on its own figures, so its setup repair did
not run. Legalization then moved its 146 new or resized cells by up to 197.9 um, among them the
registers ``u_notice_fifo2.storage[13]`` by 135.2 um and ``u_ingress_fifo2.storage[650]`` by 108.4
um. The round was routing its 392 changed nets when this record was written, and has no result
here.

ECO func round on signoff-16's routed database
----------------------------------------------

Signoff-16 stopped its three trials in their last antenna route. Each wrote its database before
that route (``5_eco_func.odb.before_route.odb``), so V0 (the round of 7882725) and V1 (the same with
global-route estimates for the nets that the repairs change) were finished here from those
databases, in the fresh-session route of ``flow/eco.tcl`` (``ECO_REROUTE``), at ``NUM_THREADS=6``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Estimates for changed nets
     - Slow setup after the round
     - Hold after
     - Slew or load misses after
     - Outcome
   * - before any round
     -
     - -0.307 ns, 21 endpoints
     - met
     - 258
     -
   * - V0
     - placement
     - -0.469 ns, 29 endpoints
     - fast -0.004 ns, 1 endpoint
     - 2
     - discarded, worse by 0.162 ns
   * - V1
     - global route
     - -0.202 ns, 3 endpoints
     - met
     - 6
     - kept

V0's own check read ``setup -0.469 ns after the round against -0.307 ns before it`` and ``round
discarded, setup worse by 0.162 ns``, renamed its database to ``5_eco_func.odb.rejected.odb`` and
exited with status 4. ``make signoff`` on 7882725 read -0.467 ns at this point. The step of ``flow/eco_round.sh`` that then
passes the input on was run once with a stand-in for OpenROAD that exits 4: it copied the input to
the output, printed ``eco func: the round's input goes on unchanged`` and exited 0. The whole path
has not run inside ``make``.

V0's worst path after the round is not one of the 21: it runs from the slice core reset into
tunnel 0, through two ``sg13g2_buf_2`` fanout buffers that the electrical repair put on the reset
net. The same routed database timed three ways (``report_checks`` to
``u_tunnel0.u_link_state.granted_general[0]``):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``fanout21579`` load
     - ``u_tunnel0.cell_114`` load
     - Path slack
   * - placement estimates
     - 128 fF
     - 62 fF
     - +0.568 ns
   * - global-route estimates
     - 220 fF
     - 169 fF
     - -0.299 ns
   * - extraction
     - 215 fF
     - 187 fF
     - -0.469 ns

Placement estimates read the long reset nets of the tunnels' corners at about half their routed
load, so the repair sized its buffers for loads that the route does not have. 99f88ac takes V1's
setting.

V1's three endpoints are tunnel 3's ingress registers (``buffer_data[9]`` -0.202 ns,
``buffer_data[8]`` -0.030, ``buffer_data[17]`` -0.010). The repair's setup step read 59 endpoints
after the electrical repair and closed them all on its own figures with 8 cells sized up and 2
buffers (WNS +0.079 ns). Routed, ``buffer_data[9]`` gained only 0.104 ns over the round's input
(-0.306 ns). Two cells on its path were sized up (``fanout886`` to ``sg13g2_buf_4`` and
``u_tunnel3.cell_1123`` to ``sg13g2_a21oi_2``), and legalization then moved ``cell_1123`` by 41.6
um, since every unchanged neighbour is locked, after the repair had timed it in its old place. How
much of the 0.28 ns between the repair's figure and the routed one that move explains was not
measured. On V1's routed database the same path reads -0.202 ns extracted, +0.244 ns on
global-route estimates and +0.315 ns on placement estimates, so neither estimate would have shown
it.

Legalization
~~~~~~~~~~~~

With every unchanged cell locked, legalization moved the round's 157 new or resized cells by up to
192.8 um (3,675 um in all, the placer's own figures): electrical repair buffers by 192.8 and 130.1 um, and the upsized register
``u_tunnel2.u_transmit.next_seq[2]`` by 108.9 um. Freeing the logic cells within 10 um of every
changed cell (2,612 cells) was tried on the same repairs, stopped after legalization: the placer
moved 375 of them, one by 134 um, and the largest move fell only to 134 um, for 6,162 um in all.
That was left out. The round now logs its five largest moves.

Second func round
~~~~~~~~~~~~~~~~~

A second func round on V1's database stopped in ``repair_design``: ``[ERROR RSZ-0074] Failed to
build tree from global routes for pin 'u_proxy1.cell_4173/Y' and net '_21468_' ... found route to 1
pins, expected 2``, on a three-pin net of proxy 1 whose pins no round had moved. It stopped the
same way after a fresh global route of the whole design at the start of the session. The round
now runs such a step again on placement estimates and says so. With that (27d28e0, at
``NUM_THREADS=5``), the second round repaired 21 slew and 4 fanout misses with 22 buffers and 3
resized cells, sized up 2 cells for its 3 setup endpoints, legalized 27 cells (up to 121.7 um),
routed 62 changed nets and the trunk nets to 0 violations and 0 antenna nets, and read:

.. code-block:: text

   eco func after: slow  setup WNS    0.000 ns, 0 endpoints
   eco func after: slow  hold  WNS    0.000 ns, 0 endpoints
   eco func after: fast  setup WNS    0.000 ns, 0 endpoints
   eco func after: fast  hold  WNS    0.000 ns, 0 endpoints
   eco func: setup 0.000 ns after the round against -0.202 ns before it

The worst ``core_clk`` endpoint is ``u_tunnel3.u_ingress.buffer_data[4]`` at +0.048 ns. Twenty
pins still miss the 1.00 ns slew limit after it: the constant output ``utmi3_xcvr_select[1]`` and
its feed buffer (1.25 ns), and nets of tunnel 0 and four antenna diodes on them (1.09 to 1.14 ns).
So two func rounds closed setup and hold on signoff-16's routed database, and the slew misses are
left to the rounds after it, which have not run there.

Open
----

- The chain after the first func round (shift, clock and last rounds, finish, sign-off, release run
  and hand-off) has not run on main's RTL.
- Placement's ``repair_design`` builds fanout trees of ``sg13g2_buf_1`` that read met until the
  detailed route, and the worst routed paths of both layouts run through them. The ECO rounds leave
  that cell out; the placement stage does not.
- One func round has not left setup met on either layout. Two rounds did on signoff-16's routed
  database, with 20 slew misses left. Each round's repair times a resized or new cell where the
  repair put it, and legalization then moves some of them by tens of um.
- The electrical misses after V1 are the two that every round leaves (the constant output
  ``utmi3_xcvr_select[1]`` and its feed buffer, 1.25 ns against 1.00) and four new ones on tunnel
  nets (up to 1.22 ns).
