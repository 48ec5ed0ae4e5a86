Second routed pass, on the frozen RTL
=====================================

The frozen RTL (63b2133, synth-3, 61,571 cells) was placed and taken through the clock tree and
global routing with the flow changes that route-1 asked for. Four routing attempts were judged at
global route, and the best one went on to detailed routing.

What changed in the flow
------------------------

Route-1's slack at global route (-1.25 ns) and at sign-off (-4.83 ns) disagreed because the flow
estimated cuts at the tech LEF's 2 ohm, while sign-off extracts with 20 ohm on Via1 to Via4 and
scales capacitance by 1.12 at the slow corner. With the estimate and the flow's own extraction set
the same way, route-1's database read -4.955 ns against sign-off's -4.834 ns. The resizer now also
repairs to a slew of 1 ns of its own instead of Liberty's 2.5 ns, which had let ``sg13g2_buf_1``
chains with 2 ns edges carry the core reset.

In the clock tree, each regional gate drives a ``sg13g2_buf_16`` beside it (the gate cell had driven
500 um of wire to the builder's root with a 1.2 ns edge), registers with slow clock edges get leaf
buffers of their own, the ordinary trees are delayed at their port to the core_clk mean so that the
shift mode sees one balanced test clock, and the SRAMs' core_clk pins are clocked 0.9 ns ahead of
the registers.

Placement
---------

Place-4 met every clock at placement, with the placement's global-route estimate 14 edges over
(Metal3 and Metal5 around the trunk channel between the slice rows):

.. code-block:: none

   place: core_clk     worst slack    0.014 ns  TNS      0.000 ns
   place: link_tx_clk  worst slack    0.363 ns  TNS      0.000 ns
   Total          2321401        769833           33.16%             5 /  2 / 14

The floorplan check now finds the utilization at floorplan at 57.74%, outside 56% within one point,
because the crossing reset handshake added about 1,000 flops to an outline that does not grow. This
is listed in ``signoff/pending``.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Clock tree
     - Global route
     - core_clk setup, slow (ns)
     - core_clk hold, slow and fast (ns)
   * - A
     - latency pads, no SRAM lead (2,697 hold buffers, 68% utilization)
     - adjustments 0.65, 0.5, 0.15: 5,856 edges over after 50 rounds, stopped
     - -0.781 after the tree
     -
   * - B
     - as A
     - adjustments 0.45, 0.3, 0.1: no overflow, then the repair stopped with GRT-0232
     -
     -
   * - C
     - as A
     - adjustments 0.4, 0.25, 0.05, repairs kept when stopped: no overflow
     - -2.039
     - -1.380, -1.231
   * - D
     - SRAM pins 0.9 ns ahead (2,168 hold buffers)
     - as C
     - -1.249
     - -0.949, -1.143

A trial with a soft blockage at the channel junction left the placement overflow at 12 and made
the core tree 0.3 ns deeper (core_clk -1.595 ns after the tree), so it was dropped.

The worst paths at global route are detours, not logic. In attempt C a leaf clock net of tunnel 0
took 1.43 ns where the tree had 0.45 ns, and an ``sg13g2_xor2_1`` in tunnel 0 drove a rerouted net
with 3.7 ns. The tree, its pads and the SRAM hold buffers add about a third to the placed wire
length (7.3 m to 10.8 m of wire in attempt A's router), and the block sits at 67% utilization
after the tree.

Attempt D went on to detailed routing although its timing was not nearly met, because there was no
time left in this pass for another placement.

Detailed routing
----------------

Attempt D's detailed routing first ran on six threads and was stopped after its third round, to
restart from the saved global-route database on fourteen threads (``flow/grt.tcl`` was split off
for this). After 241 antenna diodes at global route, the router's violation count fell over the
first eight rounds as follows:

.. code-block:: none

   47622 28963 28671 8987 5999 4660 3975 3691

The run was still in its ninth round when this pass was recorded, about 75 minutes in, so there is
no routed database, GDS or sign-off run of the frozen RTL yet. The falling count after the fourth
round is slow, which fits the crowding seen at global route.

Not run on route-2: detailed routing to the end, the ECO round, extraction, the clock report, the
sign-off command and the project's layout checks. The figures in ``signoff/pending`` that come from
sign-off are still route-1's.

Next steps
----------

- Less area after the tree, so that the router has room: the SRAM lead was the first step; shorter
  pad chains and the crossing resets shared between halves of one domain pair (about 50,000 um2,
  an RTL change with this record as its reason) are the next.
- The ingress FIFO's read mux, whose select fans out through ``sg13g2_buf_1`` chains, was the worst
  path after the tree (-0.78 ns) and wants a stronger fanout tree or a pipelined select.
- Route to the end, then the ECO round on sign-off's parasitics and a full sign-off run.
