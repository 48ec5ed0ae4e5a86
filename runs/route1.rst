First routed pass
=================

The placed database of place-3 was taken through the clock tree, global and detailed routing,
antenna repair, fill and GDS (``make finish``, six threads, about 75 minutes), and the sign-off
command was run on it for timing and for the layout checks that need no simulation. This is the
first pass, run however dirty, to find the work that closing needs.

What came out
-------------

Global routing ended with no overflow (37% of the resources used), and detailed routing with no
router violation after three antenna rounds:

.. code-block:: none

   route: 0 nets over the antenna ratio
   route: 0 router violations

``signoff run --only placement,macros,grid,antenna`` passed every item, and the GDS holds no
TopMetal2 shape. The timing checks did not:

.. code-block:: none

   FAIL  slack        31 of 42 items passed
     setup/func/slow_1p08V_125C: -4.8342 ns, u_tunnel3.u_link_state.told_general[3]/Q to
       u_tunnel3.u_link_state.told_general[5]/D; 163 of 30128 endpoints miss
     recovery/func/slow_1p08V_125C: -0.70986 ns, u_reset_core.sync_stage2/Q to
       u_tunnel3.u_link_state.queued_ep0[6]/RESET_B
     hold/func/fast_1p32V_m40C: -0.1736 ns; 58 of 29966 endpoints miss
     hold/shift/slow_1p08V_125C: -1.5111 ns, u_receiver.u_receive_fifo.wr_gray[0]/Q to
       u_receiver.u_receive_fifo.u_wr_gray_sync.sync_stage1[0]/D
     output_hold/shift/slow_1p08V_125C: -0.71225 ns, u_reg_block.hresp/Q to ahb_hresp
   FAIL  electrical   slew: 227 pins over, worst 4.272 ns; capacitance: 83 pins over, worst
                      u_prefetch_buf3.rdata_q[16]/Q 517.3 fF
   FAIL  clocks       clock pin slew at typical 693 ps (150 allowed), 180 pins over;
                      utmi_clk port skew 0.517 ns (0.5 allowed)
   PASS  constrained, exceptions, sdc, corners, parasitics

The project's clock report on the extracted layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Target
   * - core_clk insertion, skew
     - 3.743, 1.181 ns
     - 1.847, 0.726 ns
     - 2.7, 0.6 ns
   * - utmi_clk insertion, skew
     - 2.879, 1.071 ns
     - 1.352, 0.532 ns
     - 2.7, 0.6 ns
   * - other clocks, worst skew
     - 0.596 ns
     - 0.167 ns
     - 0.6 ns
   * - regional gate arrivals, spread
     - 141 ps
     - 129 ps
     - 150 ps
   * - core_clk flops behind a regional gate
     - 98.0%
     -
     - 85%

Diagnosis
---------

The setup and recovery misses are wires, not logic. On the worst recovery path the core reset is
carried by a chain of ``sg13g2_buf_1`` fanout buffers with loads of 130 to 340 fF and slews of up to
2.1 ns, and the worst setup path has the same kind of net. These buffers were sized at placement on
estimated wires. No electrical repair runs after global routing, so the real wire loads are never
seen by the resizer, which is also what the 227 slew and 83 capacitance misses say. The capture
registers of the prefetch macros drive their bus across the street with 410 to 517 fF.

The clock misses come from the latency balancing in ``flow/cts.tcl``. It pads every group up to the
latest one, and the latest is the link branch, which cannot place a buffer between the macro
keep-outs. Pads of eight or nine ``sg13g2_buf_4`` on the free-clock groups add about 1.1 ns, so every
leaf ends near the worst branch instead of the trunk's own 1.0 ns. The gate spread (141 ps) meets
its target, so the trunk itself works.

Shift-mode hold fails on the crossings, whose hold checks are cut in ``func`` but not in ``shift``,
where one test clock drives every domain and the synchronizer first stages see real hold paths.

Next steps
----------

- Repair slew, capacitance and fanout after global routing with routed parasitics, and again by an
  ECO stage on the routed database.
- Balance the clock groups to a target latency below 2.7 ns rather than to the latest group, and
  give the link branch a buffer site in its channel.
- Repair hold in the shift mode on the crossings, or time shift with the same crossing exceptions
  where the chain never launches a functional transfer.

Not run on this layout: DRC, LVS, IR drop, power, equivalence, crossings, structure, the gate-level
bench and the own power-ratio check.

.. image:: pictures/route.png
