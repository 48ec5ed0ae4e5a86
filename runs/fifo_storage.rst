FIFO storage, read selects and crossing resets (synth-4)
========================================================

Signoff-5's worst setup path ran from ``u_ingress_fifo3.rd_binary[0]`` through the pointer's fanout
buffers and the 32-way read multiplexer to ``u_tunnel3.u_ingress.buffer_data[28]`` (-2.261 ns
routed), and most of its router violations lay in the same FIFO. The section "Changes after the
first full pass" of "istres-utr architecture" gives three RTL changes for the FIFOs as the answer,
and this record covers them:

- Row gates. Every word of the ingress and slot-free FIFOs (``utmi_clk``) and of the receive FIFO
  (``link_rx_clk``) has a ``clock_gate`` of its own, ``gen_row[i].u_cg_row``, enabled by its write
  strobe, with its test enable on ``scan_en``. The notice and transmit FIFOs have the same
  ``ROW_GATES`` parameter, set to 0 at their instances.
- One-hot read selects. The ingress, receive and transmit FIFOs decode the next read pointer once
  and register the 32 word selects in five copies (at most 7 loads each), and read through an AND-OR
  of select and word.
- Shared crossing resets. The ingress, notice and slot-free FIFOs of a port take their clear and
  block from one ``crossing_reset`` pair (``u_sliceN_utmi_reset``, ``u_sliceN_core_reset``), 8
  halves in place of 24. The reasoning is in the wrappers section of the specification.

``make synth`` on the new RTL (synth-4) against synth-3, the frozen RTL, from
``build/synth/synth_units.txt`` and ``synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-3
     - synth-4
   * - cells
     - 61,571
     - 58,687
   * - flops
     - 15,761
     - 16,493
   * - ``sg13g2_mux2_1``
     - 624
     - 253
   * - ``sg13g2_slgcp_1``
     - 285
     - 301
   * - standard-cell area without scan (um2)
     - 1,183,729
     - 1,184,564
   * - ``u_ingress_fifo0`` cells, flops
     - 3,240, 1,157
     - 2,815, 1,288
   * - ``u_free_fifo0`` cells, flops
     - 191, 73
     - 127, 44
   * - ``u_notice_fifo0`` cells, flops
     - 603, 163
     - 553, 135
   * - ``u_framer`` cells, flops
     - 6,260, 1,227
     - 5,850, 1,387
   * - ``u_receiver`` cells, flops
     - 6,244, 1,709
     - 5,924, 1,869
   * - crossing reset pair of a port slice, cells
     -
     - 51

The cell count falls by 2,884, but the area does not. The row gates save no area here, because
synth-3 already had them: the synthesis script turns the enables of every ``utmi_clk`` and
``link_rx_clk`` register bank of at least four flops into an inferred gate, and synth-3 holds 32
``clock_gate_N`` cells in each ingress FIFO and 33 in the receiver. Only the slot-free FIFOs, whose
two-bit words were under that threshold, are newly gated. None of the 624 ``sg13g2_mux2_1`` of synth-3
drove a storage flop. 374 of them were in the receiver and the framer, most in the read
multiplexers that the one-hot selects replace, and the rest in the proxies, the tunnels and the
register block. The area that the architecture expected from removing about 5,000 enable
multiplexers therefore does not exist. The RTL row gates still give the gates fixed names and an
explicit test enable.

The one-hot selects add 960 flops (160 in each 32-word FIFO) and remove about 3,200 logic cells of
the pointer-driven multiplexers, and the shared crossing resets remove 16 halves of 14 or 15 flops
each. With scan flops (``sg13g2_sdfrbpq_1``, 63.5 um2 against 49.0) we estimate that synth-4 needs
about 11,400 um2 more than synth-3, or 0.3 points more utilization at floorplan. That figure is an
estimate from the cell counts, not from a placed run. The selects of the transmit and receive FIFOs
account for about 8,200 um2 of it (framer and receiver area in synth-4 plus their 320 select flops
as scan flops).

A rough timing run compares logic depth only: OpenROAD ``repair_design`` on the synthesized
netlist, without placement or wires, ideal clocks, slow corner. It left synth-3's read pointer bit
on 401 loads behind one ``sg13g2_inv_16``, which exaggerates synth-3's figures, so only the change
of start point is worth reading. The worst path out of each FIFO:

.. code-block:: none

   synth-3  ingress FIFO 3 to tunnel 3   u_ingress_fifo3.rd_binary[0]              0.329 ns
   synth-3  receive FIFO to receiver     u_receive_fifo.rd_binary[0]              -2.069 ns
   synth-3  transmit FIFO, link_tx_clk   u_transmit_fifo.rd_binary[0]             -1.646 ns
   synth-4  ingress FIFO 3 to tunnel 3   u_ingress_fifo3.rd_gray[5]                5.184 ns
   synth-4  receive FIFO to receiver     u_receive_fifo.u_rd_reset clearing sync   4.670 ns
   synth-4  transmit FIFO, link_tx_clk   u_transmit_fifo.u_rd_reset clearing sync  6.076 ns

In the synthesized netlist every select copy survives (five times 32 flops in each 32-word FIFO),
and no select flop drives more than 7 loads:

.. code-block:: none

   loads per select flop: count
   u_ingress_fifo0                  3: 2, 4: 2, 5: 34, 6: 2, 7: 120
   u_receiver.u_receive_fifo        1: 1, 2: 2, 3: 1, 4: 2, 5: 3, 6: 33, 7: 118
   u_framer.u_transmit_fifo         1: 1, 3: 5, 4: 1, 5: 35, 6: 6, 7: 112

Two more syntheses, of copies of this RTL with the row gates of the core-side FIFOs turned on, show
where enable logic is left. Synthesis infers gates only outside ``core_clk``, so the transmit and
notice FIFOs still have an enable on every storage bit:

.. list-table::
   :header-rows: 1

   * - Run
     - Row gates added
     - ``u_framer`` cells, um2
     - ``u_notice_fifo0`` cells, um2
     - Block cells, standard-cell um2 without scan
   * - synth-4
     - none
     - 5,850, 108,535
     - 553, 10,042
     - 58,687, 1,184,564
   * - synth-4t
     - transmit FIFO (``ROW_GATES`` in ``framer``)
     - 3,801, 92,458
     - 553, 10,042
     - 56,714, 1,168,974
   * - synth-4a
     - transmit and notice FIFOs (also ``NOTICE_ROW_GATES``)
     - 3,801, 92,458
     - 332, 8,398
     - 55,789, 1,161,982

Turning both on would give back 22,582 um2, about twice the 11,400 um2 by which synth-4 exceeds
synth-3 with scan flops. Their clock gates would sit below ``u_cg_link`` and ``u_cg_tunnelN``, in the core trees.

Checks on synth-4's RTL: Verilator lint (``-Wall``) shows the four unused package parameters it
showed before and nothing new, the bench passes its 18 items (``--only lock,design,bench``),
``make check-reset-domains`` (5,455 flops) and ``make xcheck`` pass, and the ``size`` check passes
on the synthesized netlist. That the read data equals the word at the read pointer in every cycle,
clear and reset included, was proved by k-induction with SymbiYosys on a harness that is not
committed (each FIFO's read side, write side free), which failed as it should when the select was
cleared to word 1.

A mutation run (``--only design,bench,coverage,mutants -j 2``, default draw, 961 s for the
mutants) passed coverage and the control draw (16 of 20, bar 14), but caught only 24 of 30 general
mutants against a bar of 26, so the mutants check fails on this RTL. The new code moved the draw.
The four general survivors of the last recorded mutation run survive again, and two are new:

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Likely reason, read from the RTL and not proved
   * - ``clock_gate.sv:9``
     - ``utmi_clk`` inverted at the CLK pin of ``u_ingress_fifo3.gen_row[20].u_cg_row``
     - the row takes the same word half a ``utmi_clk`` cycle early, before the write pointer can
       cross, so the ports probably never show it
   * - ``crossing_reset.sv:86``
     - ``cleared_q`` of the transmit FIFO's write half inverted
     - ``holding`` then rises before the write pointer is cleared, which shows only if the link
       region is shut during a ``link_tx_rst_n`` pulse with words left in the FIFO

Not run: placement, clock tree, routing, and the ``crossings``, ``equiv`` and ``structure``
checks, which need the final layout. The slice pairs ``u_sliceN_*_reset`` are not in the
floorplan's unit regions, which list the FIFO instances by name, so global placement will keep them
out of the tunnel slices until the region patterns name them.
