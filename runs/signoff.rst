First end-to-end sign-off runs
==============================

``make signoff NUM_THREADS=8`` was run from a fresh clone of the repository with an empty build
folder, three times: signoff-1 at 0e99c80, signoff-2 at 0200bf7 and signoff-3 at 431fd30. Each
rebuilds synthesis, floorplan, placement, the scan chains, the clock trunk and trees, global and
detailed routing, antenna repair, fill and the GDS, then runs ``signoff run
signoff/istres_utr.toml`` (every check, ``func`` and ``shift``, at the slow, typical and fast
corners) and the project's own checks. Signoff-3 is the run of record; signoff-1 and signoff-2 are
kept for what they decided.

Signoff-1 and signoff-2
-----------------------

Signoff-1 (0e99c80, ``ROUTE_END_ITER=12``) built the clock tree with ``sg13g2_buf_8`` and
``sg13g2_buf_16``: 6,177 clock buffers of 218,757 um2 and 2,168 hold buffers, core_clk at -0.801 ns
after the tree and -7.451 ns at global route. Its detailed routing stood at 2,460 violations after
eleven rounds and was stopped in the twelfth, since tree-2 (:doc:`clock_buffers`) had shown a
cheaper tree. It reached no sign-off run.

Signoff-2 (0200bf7, tree-2's ``sg13g2_buf_8`` tree, the router's default of 64 rounds) was routed
clean: router violations per round 56133 21198 19286 2278 527 185 131 72 53 53 43 24 24 0, then
two antenna rounds to ``route: 0 nets over the antenna ratio`` and ``route: 0 router violations``.
Global route read -0.634 ns on core_clk; the routed layout read -3.038 ns in the flow's own
extraction. Its sign-off run passed lock, design, size, structure, placement, grid, equiv, antenna,
bench, parasitics, corners, coverage, exceptions, constrained, sdc, power, macros, routing,
gatesim, ir and lvs, and failed crossings on one unlisted bit: synthesis keeps the receive FIFO's
top Gray bit as the equal ``wr_binary[5]``, which the crossing list now names (431fd30). Slack
(setup -2.899 ns, 122 endpoints; hold -0.162 ns), electrical (15 slew and 10 capacitance misses)
and clocks (clock pin slew 224 ps at typical against 150 ps, 13 pins) were open. Its build folder
was lost with the machine before the mutants, decks and own checks had reported, and its figures
above come from its console output as it ran; signoff-3 repeats it at 431fd30.

Signoff-3
---------

``make signoff NUM_THREADS=8`` in a fresh clone at 431fd30, started at 22:56 with an empty build
folder. Stage ends by the databases' times: synthesis and floorplan 22:56, placement 23:16, clock
tree 23:28, global route 23:37. Placement and the tree gave the same figures as signoff-2
(core_clk +0.014 ns at placement, 2.762 ns mean latency and -0.450 ns after the tree); global
route did not: -1.275 ns on core_clk against signoff-2's -0.634 ns, on the same thread count.
Whether the two trees differed below those figures or the repair varied is not known, since
signoff-2's build folder is lost; signoff-4 (below) repeated grt-2's global route to the
picosecond from the same tree on another thread count.
Why the slack is lost after the repair is in :doc:`global_route`.

Detailed routing (the router's default of 64 rounds), violations after each round:

.. code-block:: none

   57886 22938 20888 4239 2169 1547 1143 796 613 428 276 272 142 142 88 86 86 162 77 49 49
   28 28 27 27 27 21 21 18 18 18 18 18 18 16 16 16 16

Signoff-2 reached 0 in its fourteenth round; signoff-3 stood at 18 to 16 from its twenty-ninth
(Metal2 spacing and shorts, one Metal3 short and one Metal4 spacing in the 27 of its
twenty-fourth), at four to five minutes a round while a second build shared the machine. It was
stopped in its 39th round, with no routed database written, so that its threads went to a CI trial
and to signoff-4: its remaining rounds and the sign-off run could not end in the time left.
Signoff-3 therefore reached no sign-off run, and no ``make signoff`` has yet completed.

Signoff-4
---------

``make signoff NUM_THREADS=8`` in a fresh clone at 6b1f00e (global-route repair in two rounds,
:doc:`global_route`), started at 02:34 with an empty build folder. Placement and the tree gave
signoff-3's figures again; global route ended at 03:30 with grt-2's figures exactly:

.. code-block:: none

   grt: slow  core_clk     setup WNS   -0.175 ns  TNS     -0.521 ns
   grt: fast  core_clk     hold  WNS   -0.137 ns  TNS     -0.354 ns
   grt: fast  utmi_clk     hold  WNS   -0.068 ns  TNS     -0.321 ns

Its detailed routing started from the saved guides, with 56,482 violations after the first round
as in grt-2 (22,716 after the second), and was stopped in its third round for lack of time; it has
no routed or sign-off figure. Its build folder up to ``4_grt.odb`` was kept. Grt-2's routing of the same guides stood at 475 violations after eleven rounds, where
signoff-3 stood at 276, so the two-round repair may cost the router some rounds.

The ECO stage on signoff-2's layout
-----------------------------------

``flow/eco.tcl`` (repair on sign-off's parasitics, then only the changed nets routed again) was
started on signoff-2's ``4_route.odb`` outside the build folder. Before the round it read
-3.038 ns setup on 180 endpoints and -0.202 ns slow, -0.161 ns fast hold. ``repair_design``
inserted 161 buffers and resized 256 cells, ``repair_timing`` brought setup to +0.043 ns in its
own estimate (121 cells resized) and inserted 298 hold buffers, and 1,849 nets lost their wires.
The run ended with the machine during its detailed routing, so there is no routed figure after the
round. The stage is in ``flow/route.mk`` (``make eco``) but not in the chain to the final layout.

Next steps
----------

- ``make signoff`` at the head of the repository, with the global-route stage in two rounds
  (:doc:`global_route`), run to the end with every check and own script reported.
- The ECO stage on a routed layout, to its routed figures; into the chain if it holds them.
- Signoff-2's worst routed path is the one that global route shows: the ingress FIFO read of tunnel
  3, with ``sg13g2_buf_1`` fanout chains on the read pointer and ``sg13g2_nand2_1`` and
  ``sg13g2_a22oi_1`` on long wires of the read multiplexer.
- Clock pin slew on 13 leaves and the core_clk latency (2.762 ns mean against 2.7 ns) in
  ``flow/cts.tcl``.
