Global-route repair in two rounds
=================================

Signoff-2 read -0.634 ns on core_clk at global route and -3.038 ns once routed and extracted;
signoff-3, from the same placed database and tree, read -1.275 ns at global route. Both lose
their slack after the repair, not in it. This record follows signoff-3's ``4_grt.odb`` and
``3_cts.odb`` (431fd30) through the steps that came after the repair.

Where the slack went
--------------------

``flow/grt.tcl`` at 431fd30 repairs once: ``repair_timing`` ends at +0.003 ns in its own estimate
(signoff-3's ``4_grt.log``), then hold repair, ``detailed_placement`` and the incremental route
that closes the round take core_clk to -1.275 ns. The worst path is the ingress FIFO read of
tunnel 3, ``u_ingress_fifo3.rd_binary[0]`` to ``u_tunnel3.u_ingress.buffer_data[28]``: four
``sg13g2_buf_1`` of the read pointer's fanout tree, then an ``sg13g2_nand2_1`` (1.404 ns) and an
``sg13g2_a22oi_1`` (1.487 ns) that drive long wires of the read multiplexer.

The route stage at 431fd30 then routed the guides again from the start and repaired antennas on
them. Done by script on signoff-3's ``4_grt.odb`` (six threads, outside the build folder): the
fresh global route read -1.029 ns (66 endpoints, worst ``u_tunnel1.u_transmit.notice_seq[7]``),
and the antenna repair on it (118 nets with jumpers in the first pass, diodes after) -1.693 ns
(71 endpoints, worst ``u_tunnel3.u_ingress.buffer_data[25]``). The layout that the detailed router
made from those guides is what signoff-2 read at -3.0 ns. The stage's slack figure therefore
described guides that the router never used.

The change
----------

``flow/grt.tcl`` repairs in two rounds, each closed by ``detailed_placement`` and the
incremental route, with setup repaired to a margin of 0.2 ns; then it repairs antennas on the same
guides and reports the slack with the diodes and jumpers in. ``flow/route.tcl`` no longer routes
the guides again: it takes the guides that ``4_grt.odb`` holds.

Run grt-2: the changed ``flow/grt.tcl`` on signoff-3's ``3_cts.odb``, six threads, outside the
build folder. core_clk at the slow corner, hold at the fast corner, from its log:

.. code-block:: none

   grt round 1: slow  core_clk     setup WNS   -1.027 ns  TNS     -7.165 ns
   grt round 1: fast  core_clk     hold  WNS   -0.231 ns  TNS     -4.048 ns
   grt round 2: slow  core_clk     setup WNS   -0.042 ns  TNS     -0.042 ns
   grt round 2: fast  core_clk     hold  WNS    0.000 ns  TNS      0.000 ns
   grt: slow  core_clk     setup WNS   -0.175 ns  TNS     -0.521 ns
   grt: fast  core_clk     hold  WNS   -0.137 ns  TNS     -0.354 ns
   grt: fast  utmi_clk     hold  WNS   -0.068 ns  TNS     -0.321 ns

The second round inserted 270 hold buffers (the first only 15) and resized 41 cells. Antenna repair
inserted 144 jumpers and 232 diodes, and took 0.133 ns of setup and 0.137 ns of fast hold back.
Global route: 8.50 m of wire, 29.97% of the capacity, no overflow (the same as signoff-3).

What was not run
----------------

Grt-2's detailed routing with the changed ``flow/route.tcl`` started from the saved guides and was
stopped after eleven rounds (475 violations, against 276 for signoff-3 after its eleventh) so that
its threads went to signoff-3. The route stage's antenna rounds after detailed routing, now without
a global route in the session, have not yet run, and no routed or signed-off figure of grt-2
exists. Whether the router keeps the 0.175 ns that global route shows is open; the ECO stage
(``flow/eco.tcl``) is the next step for what it does not keep.
