Tunnel fences that hold their macros
====================================

Every uncapped detailed route of the frozen RTL stalled at 16 to 20 router violations, and
signoff-5's route, capped at 13 rounds, left 257. Of its router markers 215 lie in the ingress FIFO
of tunnel 3, within (1,490-1,630, 1,050-1,170) um, 36 in that of tunnel 1, within (1,950-2,050,
410-470) um, and 6 in tunnel 2's street. The worst routed setup path runs through the same place:
from ``u_ingress_fifo3.rd_binary[0]`` through six buffers and an inverter to an ``sg13g2_nand2_1`` at
(1,613, 1,189) that drives 169 fF in 1.4 ns, one of its loads an ``sg13g2_a22oi_1`` 175 um away at
(1,582, 1,015), which takes another 1.8 ns. We read signoff-5's databases to find out why the router fails there, and
tested a placement fix on its netlist (place-5 and place-6).

Cause
-----

Each tunnel is fenced into its slice for global placement, and the fence is a single rectangle that
also covers the slice's prefetch and retransmit macros. The global placer builds a separate
placement region for each fence from the fence's own members only, and the macros were not members
(``flow/floorplan.tcl`` skipped fixed instances). So the placer took the whole slice for free
space. From signoff-5's placement log, for tunnel 3:

.. code-block:: none

   [INFO GPL-0008] Fixed instances:                     0
   [INFO GPL-0015] Region area:                631997.927 um^2
   [INFO GPL-0017] Fixed instances area:            0.000 um^2
   [INFO GPL-0018] Movable instances area:     241191.162 um^2
   [INFO GPL-0019] Utilization:                    38.163 %

The slice has only 367,533 um2 of rows, so its padded cells fill 66% of them, and the placer spread
them at the 0.62 target density over the macros as well. We repeated signoff-5's global placement
outside the flow (the same command on its ``1_floorplan.odb``, on five threads against signoff-4's
eight) and stopped after it. Each tunnel then had 16 to 21% of its cell area on its macros and their
keep-outs. The last three columns compare these positions with signoff-5's placed database:

.. list-table::
   :header-rows: 1

   * - Tunnel
     - Cell area on its macros after global placement (um2)
     - Mean move in legalization (um)
     - Moved into the street
     - Ingress FIFO area in the street after placement
   * - 0
     - 34,524 (17%)
     - 74
     - 47%
     - 49%
   * - 1
     - 31,839 (16%)
     - 70
     - 47%
     - 42%
   * - 2
     - 37,021 (19%)
     - 79
     - 53%
     - 41%
   * - 3
     - 42,105 (21%)
     - 81
     - 57%
     - 59%

Legalization pushed these cells into the nearest free rows, which are the street and the pockets
along the macro edges (mean move 12.7 um over the whole design, at most 288 um). In signoff-5's
``2_place.odb``, 67 bins of 50 x 50 um are at 90% cell density or more (the highest at 99%), and
the highest pin density is 0.25 pins per um2. The ingress FIFO sits in the pocket beside the
retransmit macro and reaches into the street. At the macro's west end the FIFO's read multiplexer,
the read pointer's fanout and the tunnel cells pushed off the macros meet.

The global route of signoff-5's ``3_cts.odb`` with the global-route stage's adjustments
(``scripts/congestion_map.tcl``) shows the result. The corner box is the 200 x 150 um of street
and pocket at the west end of each retransmit macro, and the east box the 120 x 110 um of street at
its east end. The figures are the mean routing use of the map cells outside macros and their
keep-outs, and the shares of cells at 80% and 95% or more:

.. list-table::
   :header-rows: 1

   * - Area
     - signoff-5: mean, >=80%, >=95%
     - place-5
     - place-6
   * - tunnel 0 corner
     - 55.2%, 5.0%, 0.0%
     - 58.6%, 5.8%, 0.0%
     - 58.1%, 5.6%, 0.0%
   * - tunnel 1 corner
     - 63.0%, 10.1%, 0.6%
     - 59.2%, 6.2%, 0.0%
     - 59.1%, 7.4%, 0.0%
   * - tunnel 2 corner
     - 72.1%, 37.0%, 3.7%
     - 53.3%, 2.7%, 0.0%
     - 53.5%, 3.3%, 0.0%
   * - tunnel 3 corner
     - 87.5%, 81.4%, 25.0%
     - 53.6%, 4.8%, 0.0%
     - 54.7%, 3.1%, 0.0%
   * - tunnel 0 east
     - 54.8%, 2.1%, 0.0%
     - 47.1%, 0.0%, 0.0%
     - 47.9%, 0.0%, 0.0%
   * - tunnel 1 east
     - 72.2%, 39.1%, 3.1%
     - 53.8%, 5.8%, 0.0%
     - 52.8%, 1.3%, 0.0%
   * - tunnel 2 east
     - 65.9%, 28.7%, 1.7%
     - 58.1%, 12.5%, 0.4%
     - 57.4%, 4.2%, 0.0%
   * - tunnel 3 east
     - 73.2%, 32.9%, 1.3%
     - 71.0%, 32.9%, 0.0%
     - 71.7%, 30.2%, 1.3%
   * - whole core
     - 55.7%, 11.3%, 0.6%
     - 51.7%, 3.9%, 0.0%
     - 51.8%, 4.0%, 0.1%

The routed layout agrees. In signoff-5's ``final.def``, the wires inside the marker box of tunnel 3
(1,500-1,620 x 1,060-1,160 um) fill 62%, 71%, 77% and 78% of the Metal2 to Metal5 tracks, and 52 of
their 77 mm belong to nets of ``u_ingress_fifo3`` alone. The same box in tunnel 2's slice is at
41%, 52%, 45% and 42%.

Why tunnels 3 and 1 and not 0 and 2: the fault is the same in all four slices, and the two that
failed are those where most cells ended at one spot. Tunnel 3 had the most cell area on its macros,
put the largest share of it into its street, and had the largest share of its ingress FIFO in the
street, so its read side lay in the corner where the pushed cells arrived. Tunnel 1's markers lie
at the east end of its street, where the cells pushed off its retransmit macro meet the link unit's
fence, and that end was its busiest box. Tunnels 0 and 2 end at the open trunk channel instead. The
through traffic is small in every street (17 to 34 mm of wire from nets without a pin there in
signoff-5's ``final.def``, against 540 to 720 mm of local wire), so it is not the cause.

The change
----------

``flow/floorplan.tcl`` makes a fence's macros members of its group. The placer then counts them as
fixed blocks inside the region (233,294 um2 for each tunnel) and spreads the tunnel over the free
rows only:

.. code-block:: none

   [INFO GPL-0008] Fixed instances:                     2
   [INFO GPL-0017] Fixed instances area:       233293.738 um^2
   [INFO GPL-0019] Utilization:                    60.494 %

Drawing the fence as three rectangles around the macros does not help, because the placer takes
the bounding box of a fence's rectangles (tried on signoff-5's floorplan: the region area stayed
631,998 um2). The keep-outs stay invisible to the placer, so it still sees 31,000 um2 more space than the rows
give, but that is a ring of 10 um around each macro. ``flow/place.tcl`` keeps one free site on
each side of every ingress FIFO cell in legalization (``set_placement_padding``), so the FIFO's
storage and read cells never abut and each keeps an open Metal2 track. Global placement already
pads every cell by one site on each side, so the area is there. ``improve_placement`` breaks a few
paddings, so legalization runs once more after it. Both changes find their cells by unit name
(``u_ingress_fifo*`` and the fence patterns), so they carry over to the FIFO with row clock gates
and registered word selects.

Results
-------

Place-5 ran ``make place``, ``make cts grt`` and ``make route ROUTE_END_ITER=10`` with five threads
on a copy of signoff-5's synthesized netlist; the floorplan stage ran again for the changed fences,
with the same macro and pin positions. Place-6 repeated the whole flow from the floorplan after the
scan chain fix below, which changes only the order of a few flops on the chains. Signoff-5's
figures are those of signoff-4's stages, which it took over.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - signoff-5
     - place-5
     - place-6
   * - placement
     - mean and largest legalization move
     - 12.7 um, 288 um
     - 4.6 um, 272 um
     - 4.6 um, 272 um
   * - placement
     - 50 um bins at 90% cell density or more, highest
     - 67, 99%
     - 2, 94%
     - 2, 95%
   * - placement
     - highest pin density
     - 0.25 per um2
     - 0.16 per um2
     - 0.16 per um2
   * - placement
     - congestion estimate: edges over, wire
     - 14, 7.31 m
     - 0, 6.62 m
     - 0, 6.62 m
   * - placement
     - core_clk setup, ideal clocks
     - +0.014 ns
     - -0.017 ns (TNS -0.045)
     - -0.004 ns (TNS -0.004)
   * - clock tree
     - core_clk setup, slow; core_clk hold, fast
     - -0.450 ns (TNS -1.675); -0.009 ns
     - -0.424 ns (TNS -6.566); -0.037 ns
     - -0.014 ns (TNS -0.014); met
   * - global route
     - wire; Metal2 to Metal5 use
     - 8.50 m; 49.5, 48.3, 17.3, 16.2%
     - 7.46 m; 50.1, 46.3, 11.5, 9.4%
     - 7.49 m; 50.0, 46.2, 11.7, 9.7%
   * - clock tree
     - hold buffers
     - 1,617
     - 1,693
     - 1,645
   * - global route
     - hold buffers in the two rounds
     - 15 and 270
     - 855 and 354
     - 4 and 4
   * - global route
     - core_clk setup, slow
     - -0.175 ns (TNS -0.521)
     - met (worst +0.17 ns)
     - -0.503 ns (TNS -2.570)
   * - global route
     - hold, fast: core_clk; utmi_clk
     - -0.137 ns; -0.068 ns
     - -0.063 ns (TNS -0.239); met
     - met; -0.029 ns
   * - detailed routing
     - rounds to a clean route
     - not clean after 13 (257 left)
     - 5
     - 6
   * - detailed routing
     - antenna nets at the end
     - 35
     - 1
     - 0
   * - routed
     - wire (summed from ``final.def``)
     - 7.00 m
     - 5.86 m
     - 5.88 m
   * - routed
     - core_clk setup, slow, flow's extraction
     - -2.369 ns (TNS -62.446)
     - -0.095 ns (TNS -0.165)
     - -0.741 ns (TNS -2.814)
   * - routed
     - hold, slow: core_clk; utmi_clk
     - -0.009 ns; -0.129 ns
     - -0.046 ns; -0.005 ns
     - -0.016 ns; -0.160 ns (TNS -0.570)
   * - routed
     - hold, fast: core_clk; utmi_clk
     - -0.045 ns; -0.099 ns
     - -0.032 ns; -0.052 ns
     - -0.048 ns; -0.079 ns

Every global route ends without overflow. The worst core_clk path of place-5 at global route was
read again from its ``4_grt.odb`` with the global-route parasitics (``u_tunnel0.u_ingress.write_pointer[6]``,
+0.17 ns), since the stage prints only failing clocks. Place-5 also misses hold on link_rx_clk by
10 ps (slow) and 2 ps (fast) once routed.

``make congestion-map`` draws the routing use of a database with the global-route adjustments (blue
low, red full) and prints the area figures of the table in the cause section; it writes the
picture and the map beside the database.

The two placements are nearly the same, but the clock tree and the global-route repair that follow
differ widely (855 against 4 hold buffers in the first round), and so does the timing that they
leave. The worst routed paths of both runs end at the same place: a 32-bit register row of the
reader, ``u_tunnel3.u_ingress.buffer_data``, whose load enable runs through six ``sg13g2_buf_1``
(2.5 ns) and a ``sg13g2_nor2_1`` (1.1 ns). In place-5 the path starts in the read half's reset
handshake of ``u_ingress_fifo3``, in place-6 at the configuration register
``u_reg_block.u_config.dst_data[30]``, behind a 1.1 ns hold buffer of the clock-tree stage. The
register row follows the write data pins along the retransmit macro's edge: it spans 465 x 215 um
in tunnel 3 (654 x 159 um in signoff-5), 530 um from the centre of its FIFO.

Detailed routing
----------------

Both routers reached zero violations early, where signoff-5's stood at 2,576 after five rounds and
still had 257 after its thirteenth:

.. code-block:: none

   signoff-5  56482 22716 20946 3986 2576 1530 1383 1059 888 729 475 298 257
   place-5    41864 12461 11061  347    0
   place-6    43236 12463 10912  233    1 0

With a clean route the stage went on to its antenna rounds. In place-5, 28 nets got 32 diodes and
were routed again (633 48 31 0), then one diode twice (10 0 in the first of these), and the stage
ended with one net over the ratio: ``pref_read_addr[30]`` at a hold buffer, 275.6 against 200, away
from the FIFOs. In place-6, 34 nets got 56 diodes (1012 77 52 0), then 3 nets 9 diodes
(359 44 9 0):

.. code-block:: none

   route: 0 nets over the antenna ratio
   route: 0 router violations

The route stage took 80 minutes in place-5 and 76 in place-6 on five threads, on a shared machine.
In the marker box of tunnel 3 the routed wires of place-5 fill 30%, 35%, 9% and 18% of the Metal2
to Metal5 tracks (place-6 32%, 35%, 8% and 19%; signoff-5 62%, 71%, 77% and 78%), and in that of
tunnel 1 32%, 46%, 15% and 7% (place-6 34%, 42%, 12% and 9%; signoff-5 40%, 65%, 53% and 68%).

The route log of place-5 was overwritten afterwards by a rerun of the route stage that make started
with its default round cap, which was stopped at once. Its figures above were read from the log
while the stage ran; the routed database and its reports were kept.

Scan chains
-----------

The floorplan check on place-5's ``2_place.odb`` found a second violation besides the known
utilization miss: chain 0 ended on ``u_ingress_fifo1.u_wr_gray_sync.sync_stage1[1]``. The
stitching kept a synchronizer's stages in order but gave each stage its own chain slot, so the
split between two chains could fall inside a synchronizer; the new placement order made it do so.
``flow/scan.tcl`` now puts a synchronizer whole into one chain. Since the scan chains are part of
the placed netlist, the flow was run again from the floorplan with this fix (place-6). Its floorplan
check reports the utilization miss only.

What is left
------------

- Neither run went through ``make signoff``, so the pending rows still carry signoff-5's figures.
  The routed timing above is the flow's own extraction, not sign-off's.
- Setup at global route and after routing swings by more than half a nanosecond between two nearly
  equal placements, through the clock tree and the global-route repair (hold buffers on nets that
  are also setup-critical; 4 or 855 hold buffers in the first global-route round). The reader's
  register row and its buffered load enable, spread along the retransmit macro, are on the worst
  path of both runs. Placing the FIFO's read cells and that
  row as one fenced group was not tried: a fence is a rectangle, and none fits beside the macro
  without taking the macro in.
- The east end of tunnel 3's street, against the link unit's fence, is as busy as before (71.7%
  mean, 30% of the map cells at 80% or more in place-6); it routed clean in both runs.
- The placer still does not see the macros' keep-outs, about 31,000 um2 per tunnel.
- Place-5 left one antenna net and small hold misses on utmi_clk, core_clk and link_rx_clk; place-6
  misses utmi_clk hold by 160 ps at the slow corner.
- The fences and the padding were proved on the frozen netlist only. The ingress FIFO with row
  clock gates and registered word selects has to be placed and routed again with them.
