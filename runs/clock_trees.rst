Clock trees to one window
=========================

Signoff-5's routed clock report missed insertion and skew on ``core_clk`` and ``utmi_clk``
(3.462 and 3.159 ns at the slow corner, skew 1.656 and 1.005 ns), and sign-off's ``clocks`` check
found 12 clock pins at up to 586.8 ps at the typical corner. This record finds where that latency
came from and describes the tree builder in ``flow/cts.tcl`` that replaced the one behind it.

Where signoff-5's latency came from
-----------------------------------

``scripts/clock_paths.tcl`` walks the clock path of the latest, the earliest and the slowest-edged
sink of each clock, stage by stage: cell, fanout and routed wire length of the net it drives, cell
delay, wire delay and the slew at the next pin. It was run on signoff-5's ``final.odb`` with that
run's own ``final_slow.spef`` and ``final_fast.spef``, in ``func``, on four threads:

.. code-block:: none

   CLOCK_DB=.../final.odb CLOCK_SPEF=.../final openroad -no_init -exit scripts/clock_paths.tcl

The latest ``core_clk`` sink at the slow corner, ``u_tunnel1.u_transmit.retx_addr[6]/CLK``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Fanout
     - Wire (um)
     - Delay (ns)
     - Slew at the load (ns)
   * - pin to split: port and four trunk buffers
     - ``sg13g2_buf_16``
     - 1 to 6
     - 3,270
     - 0.718
     - 0.228
   * - branch to ``u_cg_tunnel1``, two buffers
     - ``sg13g2_buf_16``
     - 1, 2
     - 473
     - 0.385
     - 0.031
   * - regional gate
     - ``sg13g2_slgcp_1``
     - 1
     - 13
     - 0.156
     - 0.064
   * - pad of the latency balance
     - ``sg13g2_buf_4``
     - 1
     - 25
     - 0.171
     - 0.060
   * - gate driver
     - ``sg13g2_buf_16``
     - 2
     - 1,404
     - 0.267
     - 0.251
   * - tree builder's root and first level
     - ``sg13g2_buf_8``
     - 1, 4
     - 139
     - 0.349
     - 0.069
   * - fanout split of the builder's root net
     - ``sg13g2_buf_8``
     - 8
     - 404
     - 0.222
     - 0.154
   * - builder's fifth level, ``clkbuf_5_15__f_clk_tunnel[1]_regs``
     - ``sg13g2_buf_8``
     - 5
     - 3,039
     - 0.803 (0.514 of it wire)
     - 1.042
   * - builder's leaf
     - ``sg13g2_buf_8``
     - 8
     - 64
     - 0.390
     - 0.088

So the pin reached the gate in 1.10 ns against a budget of about 1.0, the gate stage took 0.59 ns
against 0.25, and the tree below took 1.76 ns against 1.2. The largest single term is one net of
the builder: five loads over 3 mm of routed wire, 0.80 ns of its own and a 1.04 ns edge that
doubled the leaf's delay. The builder put the root of each region's tree at the centre of the
region's sinks, and each tunnel region has a few registers of the register block in the north band
(``u_reg_block.g_tunnel_events[N]``), so its upper levels span the slice and more. The pads of the
latency balance are a small term on this path (0.17 ns). The same structure gives the slowest
edge: ``u_tunnel0.u_link_state.queued_general[4]/CLK`` (0.734 ns at the slow corner, sign-off's
586.8 ps at the typical one) hangs directly on the builder's fifth-level net of tunnel 0 (fanout 6,
2,076 um, 0.354 ns of wire), which the flow's leaf-slew step had seen below its 0.2 ns threshold at
placement. 240 ``core_clk`` flops arrive after 3.0 ns, 133 of them in tunnel 1.

The earliest ``core_clk`` sink is ``u_prefetch_buf0.u_macro/A_CLK`` at 1.807 ns: the eight SRAM
clock pins were placed 0.9 ns ahead of the registers on purpose, and that lead is 0.5 ns of the
1.656 ns skew. The flops alone span 2.295 to 3.462 ns (1.17 ns).

The other clocks are late for another reason: they were lifted to ``core_clk``'s mean of 2.76 ns
(estimated at the tree stage) by chains at their roots and by pads on leaf groups. The largest term
of each latest path:

.. list-table::
   :header-rows: 1

   * - Clock
     - Latest sink, slow corner
     - Insertion (ns)
     - Largest term
     - Next
   * - ``utmi_clk``
     - ``u_free_fifo1.wr_binary[1]``
     - 3.159
     - eight pads of the latency balance on its leaf group, 1.40 ns
     - root chain of five ``sg13g2_buf_8``, 0.59 ns; the builder's own delay buffers, 0.42 ns
   * - ``hclk``
     - ``u_reg_block.replay_timeout_q[12]``
     - 2.849
     - root chain of 17 ``sg13g2_buf_8``, 1.83 ns
     - builder's tree, 0.99 ns
   * - ``link_rx_clk``
     - ``u_receiver.u_receive_fifo.storage[12][15]``
     - 2.824
     - root chain of 11 ``sg13g2_buf_8``, 1.19 ns
     - builder's delay buffers, 0.28 ns, and an inferred gate with its driver, 0.39 ns
   * - ``link_tx_clk``
     - ``u_framer.pcs_tx_data[11]``
     - 2.576
     - root chain of 10 ``sg13g2_buf_8``, 1.13 ns
     - two ``sg13g2_buf_16`` of ``repair_clock_nets`` on 1,547 and 1,132 um, 0.45 ns

The ``utmi_clk`` prefetch port B clock pins of tunnels 1 and 3 carried 1.77 ns of the builder's
delay buffers (3.157 and 3.082 ns). Over all ``utmi_clk`` sinks the builder's delay buffers average
0.54 ns and the root chain 0.55 ns; the earliest sink, ``u_proxy3.u_receiver.address_byte_q[1]`` at
2.153 ns, is a proxy register behind an inferred gate with a shallow tree. These per-sink sums come
from the same walk over every sink's path (a one-off script that is not kept).

In short, for ``core_clk`` the cause is long upper-level nets of the tree builder and a gate stage
with a long driver net; for the other clocks, the chains and pads that padded every group to a late
``core_clk``.

Trials after signoff-9
----------------------

Signoff-9's routed clock report missed ``core_clk`` (2.703 ns insertion, 0.600 ns skew) and
``utmi_clk`` (2.824 ns, 0.876 ns), and one clock pin was at 154 ps against 150 ps at typical
(:doc:`signoff9`). The sinks and their tree paths were read on that run's ``final.odb`` with its own
SPEF at the slow corner:

- The latest ``utmi_clk`` sinks, ``u_free_fifo3.storage[0]`` and ``[1]`` at 2.824 ns, hang below
  ``u_proxy3.u_cg_proxy``, the proxy's gate in the pad band, about 800 um from the FIFO rows in the
  slice. The gate's top buffer (``sg13g2_buf_16``) drove a level buffer 1.7 mm away (0.405 ns slew
  at its input), and the row gate's clock pin saw 0.361 ns. The earliest ``utmi_clk`` sinks,
  ``u_proxy3.queue_count_q[0]`` and its neighbours at 1.948 ns, hang below the same gate, beside
  it.
- The latest ``core_clk`` sink, ``u_tunnel1.u_ingress.buffer_data[14]`` at 2.703 ns, is in the
  tunnel 1 group, which had four pads at its root for its mean although its deep rows were late.
- The clock pin over the slew limit, ``u_free_fifo3.u_wr_gray_sync.sync_stage1[1]``, was a lone
  register 300 um from its leaf buffer (0.222 ns slew at the slow corner).
- Of 15,429 sinks, 22 were later than 2.7 ns and 47 earlier than 2.1 ns.

Two tree trials followed on signoff-9's placement (``make power-estimate NUM_THREADS=4`` and
``NUM_THREADS=8`` in a working build, stopped after the tree stage's report), both with a cap of
2.55 ns on the pads, early subtrees lifted into a window below the cap, and lone registers within
80 um of their leaf buffer. Both also gave each gate's loads more than 600 um away a tree and a
group of their own behind a chain of ``sg13g2_buf_16``:

- With the chains fed from the gate (``sg13g2_slgcp_1``) directly, the mean of the ``utmi_clk``
  proxy 3 group read 4.367 ns before its pads, and the trial was stopped there.
- With one buffer beside the gate for all far parts, the tree stage read:

.. code-block:: none

   cts: slow  core_clk      6497 sinks, mean latency 2.387 ns, 2.147 to 2.557, skew 0.410
   cts: slow  utmi_clk      7053 sinks, mean latency 2.919 ns, 2.223 to 3.787, skew 1.564
   cts: slow  link_tx_clk    117 sinks, mean latency 2.412 ns, 2.267 to 2.426, skew 0.159
   cts: slow  link_rx_clk   1237 sinks, mean latency 2.529 ns, 2.159 to 2.975, skew 0.816
   cts: slow  hclk           537 sinks, mean latency 2.600 ns, 2.210 to 2.953, skew 0.743
   cts: slowest clock edge 0.101 ns at u_prefetch_buf1.u_macro/B_CLK

``core_clk`` came within its window and the slowest edge within the limit, but the far parts of
the proxy gates (up to 2.3 mm from the gate, four chain stages) and of gates in the ``link_rx_clk``
and ``hclk`` trees arrived up to 3.8 ns. The separate far parts were taken out again; tree nets
that spread over 500 um go on the trunk rule (Metal4 and Metal5, double width) instead, and the
cap, the window and the leaf reach stay. With that builder (c6d8f8a, ``make power-estimate
NUM_THREADS=4`` on the same placement), 104 tree nets went on the trunk rule and the tree stage
read, on global-route parasitics:

.. code-block:: none

   cts: pass 0: 21 pad buffers in front of 9 early subtrees
   cts: slow  core_clk      6497 sinks, mean latency 2.404 ns, 2.191 to 2.592, skew 0.400
   cts: slow  utmi_clk      7053 sinks, mean latency 2.360 ns, 2.165 to 2.553, skew 0.388
   cts: slow  link_tx_clk    117 sinks, mean latency 2.403 ns, 2.230 to 2.419, skew 0.188
   cts: slow  link_rx_clk   1237 sinks, mean latency 2.349 ns, 2.210 to 2.578, skew 0.368
   cts: slow  hclk           537 sinks, mean latency 2.449 ns, 2.247 to 2.504, skew 0.257
   cts: slow  all          15441 sinks, mean latency 2.381 ns, 2.165 to 2.592, skew 0.426
   cts: fast  all          15441 sinks, mean latency 1.028 ns, 0.917 to 1.161, skew 0.244
   cts: slowest clock edge 0.103 ns at u_prefetch_buf1.u_macro/B_CLK

Signoff-9's tree stage had read 2.031 to 2.708 ns for all sinks (skew 0.677 ns) and a slowest
edge of 0.179 ns, at ``u_free_fifo3.u_wr_gray_sync.sync_stage1[1]``.

A clock round on the routed database
------------------------------------

Signoff-10's routed clock report missed ``utmi_clk`` skew (0.682 ns against 0.6): 118 of the 129
registers more than 0.6 ns before the latest one sat beside the proxy 2 gate, whose tree the
global-route estimate had read about 0.15 to 0.2 ns slower than the routed database
(:doc:`signoff10`). ``flow/eco.tcl`` has a clock round (``ECO_MODE=clock``) for this: on the
extracted routed database it reads every register's clock arrival at the slow corner, and from
each clock port down puts ``sg13g2_buf_4`` pads in front of the subtrees whose earliest register
is more than 0.55 ns before the latest register of all clocks, as many as the subtree's own latest
register allows. No pad goes in front of a regional gate or of the trunk buffers on its way.

It was tried once on signoff-10's last ECO database (``5_eco_last.odb``, ``bash flow/eco_round.sh
clock`` in a working folder, eight threads), and ``make clock-report``'s script was run on its
result:

.. code-block:: none

   eco clock: 15441 registers, 1.962 to 2.644 ns at the slow corner, window from 2.094 ns
   eco clock: 7 pads in front of 7 early subtrees
   eco clock: 0 nets over the antenna ratio
   eco clock: 0 router violations
   eco clock after: slow  setup WNS   -0.033 ns, 1 endpoints
   eco clock after: slow  hold  WNS    0.000 ns, 0 endpoints

   corner clock        registers  insertion   earliest      skew
   slow   core_clk          6497      2.661      2.130     0.531
   slow   hclk               537      2.588      2.334     0.255
   slow   link_rx_clk       1237      2.488      2.106     0.382
   slow   link_tx_clk        117      2.257      2.153     0.104
   slow   utmi_clk          7053      2.632      2.132     0.499
   spread          0.094      0.057
   clock_report: every clock target met in func
   slow   test_clk         15441      2.661      2.106     0.554
   clock_report: every clock target met in shift

The round left one setup endpoint at -0.033 ns at the slow corner, and ``core_clk`` insertion rose
from 2.604 to 2.661 ns (the trunk nets are routed again from their guides in every round). In the
flow the clock round now runs after the first func and shift rounds and before the last ones, so
that the last func round repairs such a miss; no full run has been made with it yet.

The whole chain was then run once in a working build on the placement and tree of tree-10
(``make clock-report NUM_THREADS=11`` at 632c9e7, from the detailed route on; not a clean run):
the func and shift rounds, the clock round (5 pads), the last func and shift rounds (setup and
hold met after each at both corners) and the finish stage, whose own timing met every clock. The
clock report on its ``final.odb``:

.. code-block:: none

   corner clock        registers  insertion   earliest      skew
   slow   core_clk          6497      2.661      2.092     0.569
   slow   hclk               537      2.588      2.334     0.255
   slow   link_rx_clk       1237      2.488      2.106     0.382
   slow   link_tx_clk        117      2.257      2.153     0.104
   slow   utmi_clk          7053      2.639      2.083     0.556
   spread          0.094      0.057
   clock_report: every clock target met in func
   slow   test_clk         15441      2.661      2.083     0.578
   clock_report: every clock target met in shift

The margins are thin (``core_clk`` skew 0.569 ns, ``test_clk`` 0.578 ns against 0.6; insertion
2.661 ns against 2.7), because the last rounds route the trunk and long tree nets again and move
the arrivals that the clock round set. The sign-off command and the other own checks were not run
on this build.
