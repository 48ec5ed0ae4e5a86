Placement on the designed floorplan
===================================

The floorplan is sized from the second synthesis. Cells become 1,345,877 um2 once every flop is a
scan flop, the macros take 921,480 um2, and at 56% the core needs 4,048,852 um2. With a 10 um
margin and a 3:2 outline this gives a die of 2489.76 x 1659.84 um (4.13 mm2), frozen in
``flow/floorplan.tcl``. Band heights, slice sizes and the link unit's width follow from the units'
synthesized areas.

Three placements were judged on a global route estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Overflow
     - core_clk worst slack (ns)
   * - place-1
     - slices only as wide as the macros
     - 11,053
     - -0.171
   * - place-2
     - a 60 um corridor on the west side
     - 2,322
     - -0.066
   * - place-3
     - slices widened, link unit sized from its own cells
     - 0
     - +0.022

Most of the first overflow was vertical wiring over the two-port macros, which block all of Metal3
and about half of Metal4, so cells in a slice could reach the streets only around the macro ends.
Wider slices and the corridor give those wires a way round. The final layer usage of the estimate is
Metal2 56%, Metal3 50%, Metal4 22% and Metal5 18%.

Place-3, as ``make place`` prints it:

.. code-block:: none

   place: core_clk     worst slack    0.022 ns  TNS      0.000 ns
   place: link_tx_clk  worst slack    0.122 ns  TNS      0.000 ns
   place: link_rx_clk  worst slack    4.569 ns  TNS      0.000 ns
   place: utmi_clk     worst slack    2.313 ns  TNS      0.000 ns
   place: hclk         worst slack    2.743 ns  TNS      0.000 ns

Before setup repair core_clk was at -2.559 ns on 353 endpoints, and repair needed 59 resizes and 21
buffers. The worst remaining paths come from the RTL. The ingress FIFO's read address
(``u_ingress_fifo0.rd_binary``) fans out through three levels of buffers into the tunnel's write
pointer in one cycle, and the transmit FIFO's read mux feeds ``pcs_tx_data`` directly. The early
sign-off run on this database (``signoff run --early``) passed lock, sdc, constrained and
exceptions, and the floorplan check was clean.

.. image:: pictures/place.png

Unit fences are used for global placement only, because left in place they made the rest of the
block 123% full. Timing-driven global placement is off, because inside the fences the resizer
stopped with RSZ-2008. Hold, shift-mode timing, routing and IR drop were not run at this stage.
