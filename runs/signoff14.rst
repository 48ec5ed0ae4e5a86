Signoff-14: main's RTL with every mend at the ports (not finished)
===================================================================

Signoff-14 lays out the RTL, constraints and flow of 06fd1d9 at ``NUM_THREADS=8`` from an empty
build folder, in a checkout of that commit. The commits after it on main change the bench and the
documents, not the stages' inputs. It carries the mends of :doc:`rtl_changes` (Mends after
signoff-12, and SETUP table key and interface records), the slew and load margin at global route,
and the proxy band at 45% density.

.. image:: pictures/signoff14_place.png
   :alt: placed layout of signoff-14

The picture is the placed database (grid layers hidden): the four proxies in the south band, the
slices with their macros, the trunk channel between the slice columns and the link unit in the
east.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 72,011 cells, 17,688 flops
   * - Floorplan
     - utilization 62.60% (62.72% by ``check_floorplan``), south band 388.3 um, slices 901.0 x
       577.7 um, street 126.6 um
   * - Placement
     - ``core_clk`` -0.007 ns, every other clock met; ``check-early`` passed (sdc 24 of 24)
   * - Clock trees
     - ``core_clk`` -1.480 ns at the slow corner after 2,006 hold buffers (2,170 endpoints)
   * - Global route
     - 0 overflow after 15 extra rounds in the first route; round 1 repaired 653 slew and 11
       load items (278 buffers) and 465 setup endpoints to +0.205 ns

The first placement, with the proxy band at 50%, stopped in global placement (GPL-0307, the
placer's divergence). The grown proxies filled 64% of their regions once placement had padded each
cell by two sites, above the target density of 0.62:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    64.157 %
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

At 45% the proxy regions hold 57.7%, and global placement converged.

The clock tree stage's worst path ran from an ingress FIFO's one-hot select in slice 2 through six
``sg13g2_buf_1`` fanout buffers of 0.52 to 0.88 ns each into the tunnel's ingress. The setup repair
at global route resized and buffered those nets and met its 0.2 ns margin on the global-route
estimates.

The incremental route after the first repair round turned the double-width rule off for some
clock nets to relieve congestion (GRT-0273), among them ``core_clk_tunnel2_l4_net13784`` and the
drive nets of two row gates of ingress FIFO 2. Whether any trunk net lost its rule is for the
trunk record to show once the layout is routed.

What is left
------------

Detailed routing, the ECO rounds, finish and sign-off have not run. The ECO func round in this
flow sets placement estimates and reads the extracted figures over them, leaves ``sg13g2_buf_1``
out and stops when setup ends worse than it started; none of that has been run yet.
