Clock tree buffers
==================

Signoff-1's clock tree (``flow/cts.tcl`` at 0e99c80) was counted cell by cell on its
``3_cts.odb``: 6,177 clock buffers of 218,757 um2, of which the tree builder's own were 3,694
``sg13g2_buf_16`` (167,560 um2). The builder had ``sg13g2_buf_8`` and ``sg13g2_buf_16`` in its list
and ``sg13g2_buf_16`` as its root buffer, and it used the larger one on leaves of at most eight
registers. The tree added six points of utilization (61% after placement, 67 to 68% after the
tree), which is where the detailed router of route-2 and signoff-1 spends its rounds.

Two trees were built from signoff-1's placed database (the same ``2_place.odb``, which the
clean-checkout build reproduced byte for byte from route-2's), and each was taken through the
global-route stage (``flow/grt.tcl``) unchanged. Both ran outside the build folder, on four and six
threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree builder's buffers
     - Clock buffers (um2)
     - Hold buffers (um2)
     - core_clk mean latency (ns)
     - core_clk setup after the tree (ns)
     - Global route: wire, use
     - core_clk setup and hold at global route (ns)
   * - signoff-1
     - ``sg13g2_buf_8`` and ``sg13g2_buf_16``, root ``sg13g2_buf_16``
     - 6,177 (218,757)
     - 2,168 (35,403)
     - 2.799
     - -0.801
     - 9.05 m, 32.15%
     - -7.451; -0.414 slow, -0.506 fast
   * - tree-1
     - ``sg13g2_buf_8``, root ``sg13g2_buf_16``
     - 5,934 (184,664)
     - 1,742 (28,446)
     - 2.751
     - -0.563
     - 8.88 m, 31.49%
     - -3.285; -0.417 slow, -0.512 fast
   * - tree-2
     - ``sg13g2_buf_8``, root ``sg13g2_buf_8``
     - 6,063 (135,233)
     - 1,617 (26,405)
     - 2.762
     - -0.450
     - 8.50 m, 29.99%
     - -0.640; 0.000 slow, -0.234 fast

A third run with ``-tree_buf`` and ``-sink_clustering_buffer`` set to ``sg13g2_buf_8`` beside
tree-1's settings built the same tree as tree-1, line for line in its log: the root buffer is what
the builder put on the leaves.

Tree-2 saves 83,500 um2 of clock buffers and 9,000 um2 of hold buffers against signoff-1, about
three points of utilization, and is better at every figure in the table. The global-route figures
of signoff-1 and tree-1 come from one net family: the read pointer of ``u_free_fifo3``, whose
``sg13g2_inv_1`` took 2.0 to 2.9 ns after the incremental global route (its net's guides span
1,350 um between cells 300 um apart). Tree-2 did not show it, but nothing in the tree explains it,
so it may come back.

Tree-2's settings are in ``flow/cts.tcl`` from this record on. Its detailed routing against
signoff-1's is below.

Detailed routing (capped runs of ``flow/route.tcl``, signoff-1 on eight threads, tree-2 on six),
router violations after each round:

.. code-block:: none

   signoff-1  66105 30879 30146 10132 7084 6046 5472 4662
   tree-2     55858 21392 20165  2709  788  451

Tree-2 was stopped after its sixth round, so that its threads went to a clean-checkout
``make signoff`` with its settings (signoff-2).
