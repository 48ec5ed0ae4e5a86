Signoff-13: the three mends after signoff-12, stopped in the ECO rounds
========================================================================

Signoff-13 laid out the RTL, constraints and flow of ebec221 at ``NUM_THREADS=8`` from synthesis.
It reached detailed routing clean and was stopped in its ECO rounds, which did not converge. Its
build folder is gone, so the figures here are those written down while it ran, and no picture
was kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 66,332 cells, 16,540 flops
   * - Placement
     - ``core_clk`` +0.001 ns
   * - Clock trees
     - ``core_clk`` -0.099 ns at the slow corner
   * - Global route
     - 0 overflow; -0.435 ns after the antenna repair
   * - Detailed route
     - 0 violations, 0 antenna nets
   * - ECO, first func round
     - before it -1.543 ns on 24 endpoints, from slew on the core and slice reset nets; after it
       -3.464 ns on 640 endpoints
   * - ECO, last func round
     - -1.187 ns on 91 endpoints; the chain was stopped here

The first func round's electrical repair fixed 20 fanout violations with ``sg13g2_buf_1`` cells on
the slice and core reset fanout (``fanout19868`` and ``fanout19844``). After the detailed route
the resizer has no estimated parasitics, so it timed the new nets on the library's wire-load
models (EST-0027) and saw no cost. Routed, those two buffers drove 0.34 and 0.55 pF at 2.1 to 2.8
ns of slew.

A trial of one func round on the same routed database, in which the macro outputs were buffered on
the extracted figures and placement estimates were then set for the repairs, left -0.468 ns on 23
endpoints and hold at -0.018 and -0.010 ns on one endpoint each. Its worst path ran from
``u_slice_core_reset.request_q`` through a ``sg13g2_nor2_2`` in tunnel 0 that drove 0.285 pF at
1.83 ns of slew. The placement estimates had read that net lighter than the extraction.

The next layout therefore repairs slew and load at global route to a 20% margin, and its ECO func
round sets placement estimates and reads the extracted figures over them, so that routed nets keep
their extracted load and new nets are estimated from placement, leaves ``sg13g2_buf_1`` out, and
stops when it leaves setup worse than it found it.
