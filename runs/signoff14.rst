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
     - 0 overflow after 15 extra rounds in the first route (32.4% of the resources used, Metal2
       52.1%, Metal3 48.9%); round 1 repaired 653 slew and 11 load items (278 buffers and 498
       resized cells), 465 setup endpoints to +0.205 ns and 41 hold endpoints. Its incremental
       route was stopped after nearly two hours (below)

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

The incremental route after the first repair round works on local overflow around slice 2 and
its ingress FIFO. In nearly two hours it turned the double-width rule off for 12 clock nets
(GRT-0273), one at a time:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_tunnel2_l4_net13784
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: utmi_clk_slice2_drive_net16779
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_ingress_fifo2.gen_row\[31\].u_cg_row.u_cell_drive_net15786
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_proxy2.u_cg_proxy.u_cell_drive_net16123
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_ingress_fifo2.gen_row\[26\].u_cg_row.u_cell_drive_net15852
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_ingress_fifo2.gen_row\[28\].u_cg_row.u_cell_drive_net15830
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_tunnel2_l3_net13780
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: utmi_clk_row1_1_net13167
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_tunnel2_drive_net13785
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_tunnel2_2_net13148
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_tunnel2_l3_net13782
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_tunnel2_free_drive_net13803

The slices are 577.7 um high here against 597.1 um with the proxy band at 50%, and the clock
tree stage added 2,006 hold buffers; where those buffers sit has not been read. A layout that loses
the double-width rule on the trunk misses its trunk target, so this stage is to be judged on the
congestion map of slice 2 before the route goes on.

What is left
------------

The global route stage was stopped in its first incremental route at 05:52 (UTC, 2026-12-31),
since it was not converging, and wrote no database. The build keeps the floorplan, placement and
clock tree databases. Detailed routing, the ECO rounds, finish and sign-off have not run. The ECO func round in this
flow sets placement estimates and reads the extracted figures over them, leaves ``sg13g2_buf_1``
out and stops when setup ends worse than it started; none of that has been run yet.

Signoff-14 is not continued: its build is gone, and its RTL lacks the descriptor record pool of
:doc:`rtl_changes` (Descriptor records per configuration). :doc:`signoff15` lays out main's RTL
with it.
