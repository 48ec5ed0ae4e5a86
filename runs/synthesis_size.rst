Synthesis size against the plan
===============================

The first synthesis of the full RTL (``make synth``, 16 endpoint contexts per port) gave 62,080
cells and 1.18 mm2 of standard cells, against the planned 32,000 cells and 0.66 mm2. The count per
unit, from ``build/synth/synth_units.txt``:

.. code-block:: none

   u_framer             framer               6434     6432     1175     105981.2
   u_ingress_fifo0      async_fifo           3269     3268     1104      73282.7
   u_notice_fifo0       async_fifo           1058     1057      231      18314.6
   u_proxy0             port_proxy           2592     2590      697      52311.7
   u_receiver           receiver             6133     6132     1659     127387.0
   u_tunnel0            tunnel               3965     3964      796      65687.4
   total                                    62080    61922    15502    2099274.9

Most of the difference is flop storage that the plan's size table did not count: four 32-word
ingress FIFOs (13,076 cells), the 32-word transmit and receive FIFOs inside the framer and the
receiver (about 3,000 cells each) and the notice FIFOs. The ingress FIFO depth follows from the
retransmit buffer's read priority. A 134-word frame read holds the single port for 134 core cycles,
in which a port at full USB rate writes 17.5 words, plus the pointer synchronizer's latency.

The endpoint contexts move only the proxies (about 83 cells per context and port), so no value of
``EP_CONTEXTS`` brings the block near 32,000. We set it to 8, the smallest accepted value and so the
nearest to the planned size, and cut the notice FIFOs from 8 to 4 entries, since the proxy takes a
notice in every ``utmi_clk`` cycle. The second synthesis gave 60,352 cells (60,194 without ties) and
1.13 mm2, under the locked ceiling of 64,000. The outline was derived from this netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - ``EP_CONTEXTS``
     - Notice FIFO
     - Cells
     - Standard-cell area (um2)
   * - synth-1
     - 16
     - 8 entries
     - 62,080
     - 1,177,795
   * - synth-2
     - 8
     - 4 entries
     - 60,352
     - 1,131,724
   * - synth-3, frozen RTL (63b2133)
     - 8
     - 4 entries
     - 61,571
     - 1,183,729

The third synthesis is of the frozen RTL. The crossing reset handshake (one ``crossing_reset`` in
each half of every crossing, with four-stage pointer synchronizers) added about 1,000 flops, most of
them in the register block's event counters (``u_reg_block`` grew from 2,270 to 3,099 cells), and
the link-loss and source-stop logic a few hundred cells. With scan flops the standard cells take
1,412,565 um2, 57.63% of the frozen core, against the 56% the outline was sized for.

Not done: no synthesis at other context counts was run on the whole block, and the FIFO depths
were not reduced, because each is set by a rate or a headroom that the specification derives.
