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
