Clock gates in the utmi_clk, link_rx_clk and hclk domains
=========================================================

Signoff-5 measured idle standard-cell power at 36.2% of full load, with most of the idle figure in
the clock network, and the clocks other than ``core_clk`` ran their 9,200 flops without a pause.
This change gives the proxies, the receiver's write side and the register block a clock gate each
that closes in idle (:doc:`../doc/plan`, Clocking), and makes the packet mux end a through frame whose
source stops. The RTL after freeze changed in ``port_proxy``, ``utmi_receiver``,
``utmi_transmitter``, ``receiver``, ``receive_fifo`` (a free clock port for its write half's
reset handshake), ``reg_block``, ``packet_mux``, ``framer`` and the top's wiring.

Synthesis
---------

The first synthesis of the gated RTL gave 67,472 cells, over the locked ceiling of 64,000. The flow
infers enable gates only for banks whose clock pin hangs on a top-level clock port of the
``utmi_clk``, ``link_rx_clk`` and ``hclk`` domains. Behind the new gates no bank qualified, so every
write enable became a multiplexer again, about 900 cells in each proxy and 2,180 in the receive
FIFO. ``flow/synth.tcl`` now also traces through a gate of the RTL clocked from those ports, and
the inferred gates sit below the new ones. ``make synth`` then gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Flops
     - ``sg13g2_slgcp_1``
     - ``sg13g2_mux2_1``
     - Standard-cell area (um2)
   * - synth-3, frozen RTL
     - 61,571
     - 15,761
     - 285
     - 624
     - 1,183,729
   * - synth-gates, this change
     - 62,230
     - 15,803
     - 291
     - 536
     - 1,189,603

The six new gate cells are the gates of the RTL, four in the proxies, one in the receiver and one
in the register block. The 42 flops are the
proxies' flag registers (7 each), the mux's gap count, dropping flag and two event registers, and
three in the register block. The proxies grew by 22 to 244 cells each, because ABC restructured
their logic differently, and the framer by 170 cells for the selectable CRC word. The standard-cell
area grew by 0.5%, which will show in the floorplan's utilization (57.74% with synth-3).

.. list-table:: Flops behind each new gate (synth-gates)
   :header-rows: 1

   * - Gate
     - Flops behind it
     - Inferred gates below it
     - Flops of the unit left on the free clock
   * - ``u_proxyN.u_cg_proxy``
     - 563
     - 29
     - 19 (12 UTMI input registers, 5 of ``line_state``, notice flag, hold register)
   * - ``u_receiver.u_cg_receiver``
     - 1,100
     - 32
     - the aligner, the lock synchronizer, the write half's reset handshake
   * - ``u_reg_block.u_cg_bus``
     - 241
     - 0
     - the address phase, ``hrdata``, synchronizers, crossing halves

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``verilator --lint-only -Wall`` on the design description's files, kit cells as stubs
     - the four ``UNUSEDPARAM`` warnings of ``istres_pkg`` that the frozen RTL has, nothing new
   * - ``signoff run ... --only lock,design,bench``
     - 18 of 18 items pass, all eleven runs, ``frame_cycles`` 134
   * - ``signoff run ... --only gatesim``
     - the 44 runs on the synthesized netlist pass (11 runs from three random starts and from all
       ones), and the check ends in ERROR because the final netlist does not exist
   * - ``make xcheck``, ``make check-reset-domains``
     - pass (4,765 flops with an asynchronous reset, each cleared by its own domain)
   * - ``make gate-dual``, ``make gate-dual-bad``
     - every output equal in every cycle with the gates working and held open, and the case without
       the proxy's tunnel reset flag rejected
   * - ``tests/thru_ready/run.sh``
     - ``thru_in_ready`` low at most 642 core cycles with four busy tunnels, a ``thru_out_ready``
       stall of 28 cycles cuts a through frame (:doc:`../doc/interface`, Through port)

In a copy of the bench, not kept, the idle run showed no edge on any of the six new gates in its
30 us idle window, and a neighbour stopping after 10 words of a 66-word frame had the frame ended
201 core cycles later with the complemented CRC, counted in ``THRU_TRUNCATED`` and ``IRQ_STATUS``
bit 3. The rest of that frame was dropped when it came and the two frames after it passed. A
neighbour that abandoned its frame lost it and the next one, and the tunnels went on.

Not run: the equivalence, crossing and structure checks of the signoff command, which read the
routed database (``build/flow/final.odb``) that this change has not been placed and routed into,
and the power ratio, which needs the layout too.

The port slices behind the proxy gates
--------------------------------------

The power budget (:doc:`../doc/plan`, Power) estimates the idle ratio at 22.2% with the gates
above and the shared reset handshakes, and at 16.9% once the proxy and receiver gates also clock
what only they write or read. So ``port_proxy`` now gives its gated clock out as ``clk_gated``, and
the top runs on it the ``utmi_clk`` side of each port slice: the write sides of the ingress and
slot-free FIFOs with their row gates (``wr_clk``), the read pointers of the notice FIFO
(``rd_clk``), ``cleared_q`` of ``u_sliceN_utmi_reset`` (``local_clk``) and port B of the prefetch
macro with its capture register (``clk_b``). The pointer synchronizers, the handshake flags and
``rd_wake`` stay on the free ``utmi_clk``. The receive FIFO's row gates were already on the write
clock behind ``u_cg_receiver``, so nothing changed there.

We let the handshake's clear open the gate rather than keep the pointers on the free clock. The
clear is ``tunnel_in_reset``, already one of the proxy's flags, so every edge that clears the
slice's pointers passes, and ``cleared_q`` on the same gated clock holds true while the gate is
shut, as on the core side. Pushes need ``ingress_valid`` or ``free_valid`` and pops need
``notice_ready``, which are flags or the enable itself, and a prefetch read is covered up to its
capture by the transmitter's reads in flight.

.. list-table:: Synthesis before the change (commit a18433e) and after it (synth-slice)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - on the free ``utmi_clk``
     - 616 flops, 148 gates (4 proxy gates, 144 rows), 4 port B clock pins
     - 392 flops, the 4 proxy gates
   * - behind each ``u_proxyN.u_cg_proxy``
     - 563 flops, 29 inferred gates
     - 1,683 flops, 29 inferred gates, 36 row gates, one port B clock pin
   * - cells, flops, ``sg13g2_slgcp_1``, ``sg13g2_mux2_1``
     - 57,936, 15,895, 323, 225
     - 57,936, 15,895, 323, 225
   * - standard-cell area (um2, Yosys chip area less the eight macros)
     - 1,154,326
     - 1,154,326

The sinks were counted on the synthesized netlists by tracing each clock through buffers and gates,
with a script that is not kept.
``make synth`` gives the same cells in every unit as before, since only clock nets moved. A first
version that assigned the gated clock to the new port inside the proxy gave 58,024 cells and
1,154,833 um2, with the difference spread over units whose RTL did not change (``u_packet_mux``
90 cells more, the ingress FIFOs 41 fewer each), so synthesis moves by about 0.05% with the order
of its input. The gate now drives the port directly.

Checks on this RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``verilator --lint-only -Wall``, kit cells as stubs
     - the same 13 warnings as before the change (four ``UNUSEDPARAM`` in ``istres_pkg``, nine
       ``MULTIDRIVEN`` on the row-gated storage of the notice and slot-free FIFOs)
   * - ``signoff run ... --only lock,design,bench``
     - 18 of 19 items pass, every run but ``test=through`` (``thru_in_ready`` low for 490 core
       cycles against the bound of 154), which fails the same way before the change
   * - ``make gate-dual``, ``make gate-dual-bad``
     - pass, with the proxy run together with its port slice, and the bad case rejects the proxy
       alone. Before the change the receiver failed both seeds, because ``scan_en`` in its open
       copy also opened every receive FIFO row gate; its harness now forces that test enable low
   * - ``make clock-gates CLOCK_GATES_DEFINES=-DNEW_GATES``, ``make clock-gates-bad``
     - pass, 46 steps, 47 quiet windows, 12 gates and the FIFO rows (it also passed before), and
       the bad case fails on ``u_cg_tunnel0`` at the link change as it should
   * - ``make xcheck``, ``make check-reset-domains``
     - pass (34 outputs known after reset, 4,857 flops with an asynchronous reset)

Not run: placement and the clock tree, in which each port B clock pin and the FIFO rows now hang
on a gated net that runs from the proxy band into the slice, and the power ratio, which needs a
routed database. The 16.9% is still the budget's estimate.
