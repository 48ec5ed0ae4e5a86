Closure runs after the RTL changes
==================================

Signoff-5's detailed routing stalled with its violations in the ingress FIFOs of tunnels 3 and 1,
where its worst setup path also ran. Two changes went in before the next layout: the RTL changes of
:doc:`rtl_changes` (registered one-hot read selects in the ingress FIFOs among them), and in the
flow the tunnel fences take their two macros as fixed members, so that global placement no longer
spreads a fifth of each tunnel over its macros, and the ingress FIFO cells keep a free site on each
side in legalization (``flow/floorplan.tcl``, ``flow/place.tcl``; on signoff-5's netlist the
placement's congestion estimate fell from 14 to 0 overflowing edges and the wire from 7.31 to
6.62 m). The clock tree builder was signoff-5's.

These runs were made in the development build folder with 4 threads up to global route and 8 for
detailed routing, on synth-6 (f9f5e4e, 57,829 cells, two ingress select copies). The last area step
(d4224a2, one copy, synth-7) came after them, so they are not the run of record.

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-5 (frozen RTL)
     - place-8, grt-4, route-4 (synth-6)
   * - Utilization at floorplan (``check-floorplan``)
     - 57.74%
     - 57.02% (56.81% on synth-7)
   * - core_clk setup at placement, slow corner
     - +0.014 ns (place-4)
     - -0.001 ns
   * - Overflow at global route
     - 0
     - 0 (7.41 m of wire)
   * - Setup and hold at global route, slow and fast
     - core_clk -0.175 ns setup, -0.137 ns fast hold (grt-2)
     - no miss on any clock after the second repair round
   * - Router violations by round
     - 56,482, 22,716, 20,946, 3,986, 2,576, ... 257 at round 13 (capped); 18 to 20 from round 40
       in the uncapped twin
     - 41,487, 12,326, 10,271, 230, 0 at round 5
   * - Time to a clean route
     - not reached
     - 55 minutes with three antenna rounds, 8 threads: 0 router violations, 0 nets over the
       antenna ratio (``route:`` lines of the route log)

After the first repair round of grt-4 the fast corner missed hold on ``utmi_clk`` (-0.125 ns, TNS
-4.958 ns), core_clk (-0.065 ns) and link_tx_clk (-0.031 ns); the second round repaired all of it.

.. image:: pictures/route4.png

The picture is route-4's routed layout (``4_route.odb``, TopMetal1 hidden).

The router's violations no longer gather in one place, and it reached zero in its fifth round,
where signoff-5 stood at 2,576. The cause was the placement as much as the read multiplexer:
without the macros in their fences the placer packed a fifth of each tunnel along the macro edges,
and the ingress FIFO storage next to them had no free Metal2 track between its cells.

ECO stage
---------

The ECO stage (``flow/eco.tcl``) was first tried on signoff-5's routed layout, which still had its
257 router violations, with the router capped at one round. Run in one session with the
extraction, the router stopped on slanted wire steps (DRT-1010), and with the ports' and macros'
nets routed again it counted 1,233,282 violations after its first round, against 112 at 30% of a
first round on the same layout without any change. The extraction reorders the wires in the
database, so it now runs in a session of its own and the repair reads its SPEF. The func round
then repaired slow setup from -2.369 to -0.270 ns and fast hold to +0.050 ns at its estimate and
routed 1,561 changed nets again. Its router rounds ended at 48,781 and 27,165 violations, the
second where the run was stopped: an ECO reruns the router's first passes over the whole block.
On route-4's clean layout (``flow/eco.tcl`` run by hand in the development build, 8 threads, with
the router uncapped) the func round gave:

.. code-block:: none

   eco func before: slow  setup WNS   -0.134 ns, 2 endpoints
   eco func before: slow  hold  WNS   -0.074 ns, 22 endpoints
   eco func before: fast  hold  WNS   -0.068 ns, 36 endpoints
   eco func: 710 nets to route again
   eco func: 0 nets over the antenna ratio
   eco func: 0 router violations
   eco func after: slow  setup WNS   -0.092 ns, 1 endpoints
   eco func after: slow  hold  WNS    0.000 ns, 0 endpoints
   eco func after: fast  hold  WNS    0.000 ns, 0 endpoints

Its router went from 2,335 violations in the first round to 0 in the fourth, about 25 minutes
with its antenna round. The one setup miss left ends on
``u_reg_block.g_tunnel_events[3].u_replay.u_src_reset.u_level_sync.sync_stage1/D``, the first
stage of a reset level synchronizer, which the next run must look at: such a path crosses from
another domain's reset and should be timed as the crossing's exception says, or met. Ten pins
stay over the flow's own 1.0 ns slew limit (1.22 ns, the through path's enable tree), which is
tighter than the Liberty's. The shift round that followed on its result repaired hold on
``test_clk`` from -0.195 ns (slow, 11 endpoints) and -0.122 ns (fast, 20 endpoints) to no miss at
either corner, routed its 138 changed nets to 0 violations and 0 antenna nets, and left no setup
miss in ``shift``.

Not run
-------

No clock tree of the new builder, no finish, GDS or sign-off run on the new RTL. The clock trees of route-4 are signoff-5's builder's, so the clock report's insertion and
skew targets are not expected to hold on it.
