Signoff-16: main's chain to the first ECO func round (not finished)
===================================================================

Signoff-16 rebuilt 7882725 from an empty build folder at ``NUM_THREADS=8`` (``make route`` in a
fresh clone), to find why ``make signoff`` stopped in the ECO stage with "setup -0.467 ns after the
round against -0.307 ns before it". The func round was then run three times on its routed
database, each in a folder of its own at ``NUM_THREADS=5``, side by side: the round of 7882725
with reports added (V0), the same with global-route estimates for the nets that the repairs change
(V1), and a round that repairs nothing and only routes the trunk nets again, as every round does
(V2). Nothing after the first func round has run, and there is no sign-off.

.. image:: pictures/signoff16_route_congestion.png
   :alt: routed layout of signoff-16 with the congestion map

The picture is the routed database ``4_route.odb`` with the global router's congestion map
(``make congestion-map CONGESTION_DB=build/flow/4_route.odb``).

Stages up to detailed routing
-----------------------------

Every figure up to global routing equals signoff-15's (:doc:`signoff15`), at the same thread count:
``core_clk`` +0.022 ns at placement, the same tree estimates (``core_clk`` 2.155 to 2.760 ns,
skew 0.605 ns, tunnel 1's branch 2.584 to 2.760 ns) and ``core_clk`` -0.007 ns at global route.
Synthesis, floorplan and placement took 54 minutes, the clock trees 25, global routing 14 and the
route stage 140 (``real 232m29s`` for ``make route``), on a machine with nothing else running until
the route stage's end.

The router went 53,015, 18,252, 16,902, 557 and 0 violations, as on signoff-15, then left 44
antenna nets. Its three antenna rounds went to 5 nets, then 1: the route stage ends with 0 router
violations and 1 net over the antenna ratio, which it leaves to the ECO rounds. The congestion map
of the routed database reads a mean of 59.8% over the core, and the upper slices' corners the most
(tunnels 2 and 3, 76.1% mean, 39.5 to 39.8% of their tiles at 80% or more).

ECO func round
--------------

The round's figures before it, on the extraction of the routed database:

.. code-block:: text

   eco func before: slow  setup WNS   -0.307 ns, 21 endpoints
   eco func before: slow  hold  WNS    0.000 ns, 0 endpoints
   eco func before: fast  setup WNS    0.000 ns, 0 endpoints
   eco func before: fast  hold  WNS    0.000 ns, 0 endpoints
   eco func: 21 setup and 0 hold endpoints missed, 258 slew or capacitance misses, 23 macro outputs near their limit

All 21 endpoints are ``core_clk`` registers of the tunnels' ingress (tunnel 1 and 3) fed from the
ingress FIFOs' one-hot selects. The worst (-0.307 ns) runs from
``u_ingress_fifo3.gen_one_hot.gen_copy[0].select[1]`` to ``u_tunnel3.u_ingress.buffer_data[8]``
through 7.9 ns of logic, in which two ``sg13g2_buf_1`` fanout buffers of the placement stage drive
0.102 and 0.143 pF at 0.648 and 0.903 ns of slew, and four ``sg13g2_buf_1`` further on
(``build/flow/reports/5_eco_func_setup_before.rpt``, which the round now writes).

The repairs, on the extracted figures with placement estimates for the nets that they change
(V0; V1 the same with global-route estimates):

.. code-block:: text

   V0  electrical: 71 resized, 68 buffers in 113 nets; 15 macro outputs buffered
       setup: 36 endpoints after the electrical repair, 8 resized up, 2 buffers, WNS +0.146 ns on the session's figures
       eco func after the repairs, on the session's figures: slow  setup WNS    0.000 ns, 0 endpoints
       eco func: 408 nets to route again
   V1  electrical: 71 resized, 55 buffers in 113 nets; 23 macro outputs buffered
       setup: 59 endpoints after the electrical repair, 8 resized up, 2 buffers, WNS +0.079 ns on the session's figures
       eco func after the repairs, on the session's figures: slow  setup WNS    0.000 ns, 0 endpoints
       eco func: 391 nets to route again

Both rounds, and V2, then route the 125 trunk nets again from their guides, as every round does.
Their routes reached 0 violations (V0 after 784, 69, 35; V1 after 1,222, 124, 99; V2 after 955,
4), and each went into the round's two antenna rounds (V0 8 then 1 antenna net, V1 16 then 3, V2
1 then 1). V2, which repaired nothing and only routed the trunk nets again, read after the round:

.. code-block:: text

   eco func: 1 nets over the antenna ratio
   eco func: 0 router violations
   eco func after: slow  setup WNS   -0.304 ns, 21 endpoints
   eco func after: slow  hold  WNS    0.000 ns, 0 endpoints
   eco func after: fast  setup WNS    0.000 ns, 0 endpoints
   eco func after: fast  hold  WNS   -0.002 ns, 1 endpoints

So the trunk nets' new routes move setup by 3 ps, and the 0.16 ns that the report names comes
from the repairs themselves: their nets, their new and resized cells as legalised, or both. V0
and V1 were still in their last antenna route when this record was written and the session
ended, so their figures after the round were not read here. Both were finished later from their
saved databases (:doc:`signoff17`): V0 left -0.469 ns on 29 endpoints and was discarded, V1 left
-0.202 ns on 3. V2 also shows one new fast hold miss of 2 ps after
a route that changed only the trunk nets.

The round's own figures read every endpoint met after the repairs in both V0 and V1, so the loss
comes between the session's figures and the routed database. The report's "-0.467 ns after the
round" is the round of 7882725 at ``NUM_THREADS=8``; V0 ran the same round at ``NUM_THREADS=5``,
whose router takes other steps; whether its repairs equal those of the report is not known.

Capacitance of the routed nets
------------------------------

On 4,715 signal nets (every twentieth with two pins or more, no trunk net) the total capacitance at
the slow corner was read on the extraction, on placement estimates and on global-route estimates
of the same routed database (a script run by hand, not kept). The placement estimates read 4.4%
less capacitance than the extraction in sum (median 0.98 of it, 0.88 to 1.09 between the tenth and
ninetieth percentiles) and 6.8% less on the 490 nets over 50 fF. The global-route estimates read
6.2% more in sum (median 1.15, 0.98 to 1.49) and 4.1% less on the nets over 50 fF. Neither is far
from the extraction in capacitance; wire resistance was not compared.
