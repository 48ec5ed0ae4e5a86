through_path
~~~~~~~~~~~~

The through path carries frames between the west port and the link unit on the register gate's
clock. Each direction has two register slices (``skid_buffer``), one at the west edge and one near
the link unit. A slice holds up to two words and registers both its ready and its output, so every
wire across the block starts and ends at a flop. The path adds no latency beyond its slices and
moves one word per cycle in each direction.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``clk_regs`` and the core reset
   * - ``regs_stays_on``, ``link_on_next``
     - in
     - gate state from ``clock_control``
   * - ``thru_in_data[31:0]``, ``thru_in_last``, ``thru_in_valid``, ``thru_in_ready``
     - in, in, in, out
     - west input port
   * - ``thru_out_data[31:0]``, ``thru_out_last``, ``thru_out_valid``, ``thru_out_ready``
     - out, out, out, in
     - west output port
   * - ``mux_valid``, ``mux_data[31:0]``, ``mux_last``, ``mux_ready``
     - out, out, out, in
     - words for the packet mux (its source 4)
   * - ``rx_valid``, ``rx_data[31:0]``, ``rx_last``, ``rx_ready``
     - in, in, in, out
     - through words from the receiver
   * - ``busy``
     - out
     - any slice holds a word

Operation
^^^^^^^^^

A word moves on an edge where valid and ready are both 1. A word taken from ``thru_in_`` on the edge
ending cycle k is offered to the mux from cycle k + 2, and a word taken from the receiver on the
edge ending cycle k is offered on ``thru_out_`` from cycle k + 2. With ready held at 1 downstream,
each direction carries one word per cycle.

Every transfer at the edge of the region must be completed on both sides of it. ``thru_in_ready``,
``thru_out_valid``, ``mux_valid`` and ``rx_ready`` are registers, and each is set only when
``regs_stays_on`` was 1 in the cycle before, which guarantees that the register gate passes the
edge that ends the transfer. The mux and the receiver sit behind the link gate, so a word is taken
from the receiver, or counted as taken by the mux, only on an edge for which ``link_on_next`` is 1.

When the register gate is closed, ``thru_in_ready`` and ``thru_out_valid`` are 0. A word offered on
``thru_in_`` wakes the region through ``thru_in_valid``, and ``thru_in_ready`` rises two cycles after
``thru_in_valid``. Once a word is inside, ``busy`` keeps the gate open until the last word has
left, so ``thru_out_valid`` stays at 1 until its word is taken.

Reset
^^^^^

The core reset empties every slice and clears ``thru_in_ready``, ``thru_out_valid`` and
``mux_valid``, and sets ``thru_out_data`` and ``thru_out_last`` to 0. They stay 0 until the first
word is presented on ``thru_out_``. A frame cut by the reset is not completed, and the next hop
drops it by its CRC.
