Integration notes
=================

istres-utr is handed over as one hard block. This page lists what the chip needs to place, power,
clock and time it. Ports and registers are in :doc:`interface`.

Views
-----

``make handoff`` builds every view from the repository into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``istres_utr.gds``
   * - abstract
     - ``istres_utr.lef``
   * - timing, per corner
     - ``istres_utr_slow_1p08V_125C.lib``, ``istres_utr_fast_1p32V_m40C.lib``, ``istres_utr_typ_1p20V_25C.lib``
   * - netlist
     - ``istres_utr.v`` (with scan and clock tree, without fill)
   * - parasitics
     - ``istres_utr.spef`` (one extraction with the kit's rules)
   * - constraints
     - ``istres_utr_func.sdc``, ``istres_utr_shift.sdc``
   * - UTMI pin order
     - ``utmi_pin_order.txt``

Outline and pins
----------------

The die is 2489.76 x 1659.84 um. Pins sit on the edges named in :doc:`interface`, on Metal2 to
Metal5. Each UTMI port's pins form one group on the south edge, in the PHY order of
``constraints/utmi_pin_order.txt``, west to east, port 0 westmost. The chip routes nothing over the
block on Metal1 to Metal5.

Power
-----

The supply pins are the TopMetal1 straps, which run over the whole block at a 65.6 um pitch. The
chip joins them from TopMetal2 with vias along each strap. The block draws no TopMetal2, so the
chip's TopMetal2 straps may pass anywhere over it, and they must keep the kit's wide-metal spacing
(5 um where a line wider than 5 um runs beside another for more than 50 um). The static IR drop limit
of 3% per rail is shared between the chip and the block, so the chip's own grid should stay within
its part of it. The block's drop is computed with the chip feeding each rail where horizontal
TopMetal2 straps cross the TopMetal1 straps, one VDD and one VSS strap in every 150 um of height (VDD
at 75 um, VSS at 150 um and then every 150 um). A chip grid with fewer crossings over the block
must be analysed again with its own feed points.

Clocks and resets
-----------------

The five functional clocks are asynchronous to one another. In ``shift`` the tester's 25 MHz clock
drives all five clock ports. Each reset must stay low for at least 100 ns. ``hreset_n`` must be
released synchronously to ``hclk``. The others may be released at any time.

Through port
------------

The neighbouring link block on ``thru_in_`` and ``thru_out_`` must keep to the limits of
:doc:`interface` (Through port), repeated here because they bind the chip:

* Our ``thru_in_ready`` can stay low for up to 642 core cycles (5.6 us) in a row while all four
  tunnels send, with ``DRR_QUANTUM`` at its reset value of 134 or more. A smaller quantum makes
  the wait longer.
* The neighbour's ``thru_out_ready`` must not stay low for more than 25 core cycles in a row inside
  a frame, and must take words at least at the link's rate on average. Beyond that our receiver
  cuts the frame with a bad CRC.

A neighbour built like this block does not meet the second rule while its own tunnels are busy, so
a chain of such blocks cuts through frames under sustained load, and the tunnels' end-to-end replay
recovers them. A neighbour whose ``thru_in_valid`` stays low for 192 core cycles inside a frame has
that frame ended by us, and loses the words that follow up to its next ``thru_in_last``.

Timing
------

Port budgets count from the mean clock arrival at the block's port registers, which is in the timing
views. Inputs are timed with a ``sg13g2_buf_4`` driver and outputs with 20 fF.
