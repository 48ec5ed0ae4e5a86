Signoff-15: main's RTL with the descriptor record pool (not finished)
=====================================================================

Signoff-15 lays out the RTL, constraints and flow of 5580c08 at ``NUM_THREADS=8``, in a checkout
of that commit. It carries every mend of :doc:`rtl_changes` (Mends after signoff-12, SETUP table
key and interface records, and Descriptor records per configuration). Synthesis ran in a checkout
of 83846a0, which has the same RTL, synthesis script and design description, and its netlist was
copied into this run's build folder; the stages from the floorplan on ran here. The commits after
5580c08 change the bench, the documents and the records, not the stages' inputs.

.. image:: pictures/signoff15_place.png
   :alt: placed layout of signoff-15

The picture is the placed database (grid layers above Metal4 hidden): the four proxies in the south
band, the slices with their macros, the trunk channel between the slice columns and the link unit
in the east.

Floorplan and placement
-----------------------

The record pool brought synthesis to 76,321 cells and floorplan utilization to 64.18% (64.31% by
``check_floorplan``). With the bands as signoff-14 had them (proxies at 45%, link unit at 50%,
placer density 0.62), a first placement of this RTL (in a checkout of 83846a0, its build not
kept) stopped in global placement with GPL-0307. Its log gave the fences' utilization under
padding and the overflow of each region near the end:

.. code-block:: text

   proxy fences     57.7 to 59.1%   overflow 0.42 to 0.52 at iteration 690, not falling
   tunnel fences    94.4 to 95.2%   overflow 0.24 to 0.27, falling
   link, north      61.3%, 50.3%

The proxies' padded utilization sat just under the target density of 0.62, so the routability
inflation had no room there, while the tunnel fences held their cells at 95% beside the macros.
Three settings were then placed side by side at ``NUM_THREADS=4`` (builds not kept), all with the
link unit at 60%:

.. list-table::
   :header-rows: 1

   * - South band, density
     - Fences (proxy, tunnel)
     - ``core_clk`` at placement
     - Placement's global route
   * - 55%, 0.75
     - 70.5 to 72.2%, 73.8 to 74.4%
     - +0.022 ns
     - 0 overflow (Metal2 63.4%, Metal3 60.1%)
   * - 50%, 0.70
     - 64.1 to 65.7%, 79.0 to 79.6%
     - -0.003 ns
     - 3 overflow on Metal5
   * - 45%, 0.70
     - 57.7 to 59.1%, 86.3 to 86.9%
     - -0.005 ns
     - stopped in its extra rounds, once the first two had finished

The first, which balances the fences, became 5580c08. Its congestion map on the placed database
(``make congestion-map``) read a mean of 52.6% over the core, with the upper slices the most
crowded (tunnel 3 east of its retransmit macro 68.3% mean, 20.4% of its tiles at 80% or more).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 76,321 cells (76,175 by the unit table), 18,200 flops
   * - Floorplan
     - utilization 64.18% (64.31% by ``check_floorplan``), south band 365.3 um, slices 946.5 x
       589.2 um, street 138.1 um, link unit 406.5 um wide
   * - Placement
     - every clock met (``core_clk`` +0.022 ns, ``link_tx_clk`` +2.039, ``utmi_clk`` +2.765);
       placement's global route 0 overflow; the same figures as the trial at ``NUM_THREADS=4``
   * - Clock trees
     - 4,619 tree buffers, 125 trunk nets on the double-width rule, regional gates 0.771 to 0.795
       ns; ``core_clk`` insertion 2.155 to 2.760 ns and skew 0.605 ns at the slow corner (tunnel 1's
       branch 2.584 to 2.760 ns), estimated before routing; setup repair of 66 endpoints and 2,924
       hold buffers for 3,542 endpoints, which left ``core_clk`` at -0.277 ns (TNS -0.925 ns) at
       the slow corner and every other clock, and every clock at the fast corner, met

Before its repair the tree stage's worst path was a reset recovery path from the core reset
synchronizer into tunnel 3's transmitter through a string of ``sg13g2_buf_1`` fanout buffers that
placement's electrical repair had put on the reset net (-1.657 ns). The congestion map after the
tree (``make congestion-map``) reads a mean of 54.8% over the core; the upper slices are the most
crowded, with 22.6% (tunnel 2) and 23.1% (tunnel 3) of the tiles at 80% or more in the corner box
where the ingress FIFO meets its reader, against 4.0% and 5.1% in the lower slices:

.. image:: pictures/signoff15_cts_congestion.png
   :alt: routing congestion of signoff-15 after the clock trees

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Global route
     - 0 overflow after 6 extra rounds in the first route (29.7% of the resources used, Metal2
       52.4%, Metal3 49.0%); round 1 repaired 628 slew and 5 load items (186 buffers in 198 nets,
       509 resized cells), 204 setup endpoints from -0.867 ns to +0.205 ns on the estimates (65
       resized cells, 7 buffers) and 79 hold endpoints; its incremental route ended with 0
       overflow and -0.400 ns. Round 2 repaired 37 setup endpoints to +0.032 ns (the 0.2 ns margin
       not reached) and 6 hold endpoints; after its route -0.084 ns. The antenna repair left 0
       nets over the ratio, and the stage ended at ``core_clk`` -0.007 ns (a reset recovery path
       into the register block's CRC crossing), every other clock and every hold met, in 12
       minutes, with no clock net losing the double-width rule (no GRT-0273)
   * - Detailed route
     - 53,015 violations after the first pass, then 18,252, 16,902, 557 and 0 in the optimization
       rounds (about 95 minutes into the stage); 44 nets over the antenna ratio. The first antenna
       round's route was at 2,535, 242 and then 160 violations at 21:06 UTC

What is left
------------

When this record was written (21:06 UTC, 2026-12-31) the route stage was in its first antenna round
and had written no ``4_route.odb``; the session that ran it ends all of its runs when it stops.
The ECO rounds, the finish stage, the sign-off, the release run, the clock report, the trunk
record and the hand-off have not run. The ECO func round as changed (placement estimates with the
extracted figures over them, ``sg13g2_buf_1`` left out, a stop when setup ends worse) has never
run to its end. The clock trees' estimate put ``core_clk`` insertion up to 2.760 ns and its skew
at 0.605 ns in tunnel 1's branch, just over the 2.7 and 0.6 ns targets; only the routed clock
report decides them.
