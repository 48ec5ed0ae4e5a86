Through source after every tunnel frame
=======================================

The last step of ``test=through`` failed on the frozen RTL. With the workload's tunnel traffic and
the neighbour sending through frames back to back, ``thru_in_ready`` stayed low for 490 core
cycles against the 154 that the plan gave the neighbour (642 in ``test=workload``). The mux ran one
deficit round robin over the four tunnels and the through path, so a through word that just missed
its turn waited for a frame of every busy tunnel, each with its own wait for room in the transmit
FIFO. ``tests/thru_ready/run.sh`` showed the wait growing by about 160 cycles for each busy tunnel.
This failing bench step is the reason for changing ``packet_mux`` after RTL freeze.

The fix
-------

The mux now looks at the through source first whenever the link is free for a new frame. A through
frame goes when a through word is waiting, unless the last frame was also a through frame and a
tunnel has a request. The tunnels keep their deficit round robin among themselves, and a through
frame leaves their turn where it was. One flop (``thru_slot``, the kind of the last frame started)
holds the rule. The through deficit had no meaning under it and was removed with the fifth turn
position, so ``DRR_QUANTUM`` now applies to the tunnels only. The source-stop count, the rule of 24
free words before a tunnel frame and ``busy`` are as before (:doc:`../doc/units/packet_mux`,
Arbitration).

The wait is now one tunnel frame with its wait for room, however many tunnels are busy. The bound
derived in :doc:`../doc/interface` (Through port) is 165 core cycles: 2 cycles until the free count
shows the last through word, 27 for the link to drain 23 entries down to the 24 free that a tunnel
frame needs, and 136 from the tunnel frame's start to the through source's turn. The plan's 154
left out the last through frame's fill of the FIFO and the grant latency. The bench checks 165.

Results
-------

``tests/thru_ready/run.sh`` (mux, framer and through path, tunnels always holding a 133-word
frame, the neighbour sending 134-word frames back to back), before at 9d8a316 and after at
c2152da:

.. list-table::
   :header-rows: 1

   * - Case
     - Before (core cycles)
     - After (core cycles)
   * - 1 busy tunnel
     - 165
     - 160
   * - 2 busy tunnels
     - 325
     - 160
   * - 3 busy tunnels
     - 483
     - 160
   * - 4 busy tunnels, ``DRR_QUANTUM`` 134 or 255
     - 642
     - 160
   * - 4 busy tunnels, ``DRR_QUANTUM`` 64
     - 647
     - 160
   * - 4 busy tunnels, ``DRR_QUANTUM`` 16
     - 678
     - 170
   * - 4 busy tunnels, ``DRR_QUANTUM`` 1
     - 1,283
     - 666
   * - shortest ``thru_out_ready`` stall that cuts a through frame
     - 28
     - 28

A trace of the 4-tunnel case, made in a copy of that testbench and not kept, showed the expected
sequence at each longest wait. The last through word moved with 5 free entries showing, the tunnel
frame started 23 or 24 cycles later at 24 free, and the through source had the link 136 cycles after
that. Over 40,000 cycles the free count never fell below 2, so the worst case of the derivation (1
free entry) was not reached.

``signoff run signoff/istres_utr.toml --only lock,design,bench -j 3`` at c2152da. In the table
below the bench figures before are those of the sign-off run at 7fa9251 in :doc:`../doc/verification`,
and the synthesis before is ``make synth`` at 9d8a316, the same RTL with the old mux.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        19 of 19 items passed, 80 s
   figures: ... bench_frame_cycles=134 ... bench_thru_out_ready_low_max=12 bench_thru_in_ready_low_max=159

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bench runs passing
     - 10 of 12 (7fa9251)
     - 12 of 12
   * - ``thru_in_ready_low_max``, ``test=through``
     - 490
     - 159
   * - longest ``thru_in_ready`` wait, ``test=workload``
     - 642
     - 162
   * - ``frame_cycles``, ``test=workload``
     - 134
     - 134
   * - PCS busy while the through source is backlogged, ``test=workload``
     - not noted
     - 2,728 of 2,789 words
   * - ``u_packet_mux`` cells, flops (``make synth``)
     - 1,001, 142
     - 892, 132
   * - whole block cells (``make synth``, eight macros included)
     - 59,278
     - 59,273
   * - standard-cell area without scan (um2, ``make synth``)
     - 1,191,563
     - 1,190,401

The rest of the cell difference is ABC's restructuring of other units (the proxies, the receiver
and two tunnels moved by up to 51 cells either way), because the whole block is mapped flat.
``sg13g2_slgcp_1`` stays at 307 and ``sg13g2_mux2_1`` went from 232 to 237.

``signoff run signoff/istres_utr.toml --only coverage,mutants -j 3`` at c2152da:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 106 s
   FAIL  mutants      1 of 2 items passed, 678 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Coverage is 99.33% of lines and 98.98% of branches. Control mutants are caught 16 of 20 against a
bar of 14, and general mutants 25 of 30 against 26, so the mutants check fails. The survivor in
``packet_mux`` of the last recorded run (:doc:`mutants`, ``!at_thru`` in ``wait_room``) went with
the old arbitration, and the three mutants drawn in the new mux logic are caught by
``test=thru_stop``. The five general survivors are outside the mux. Three are those of the last
recorded run (``tunnel_ingress.sv:77``, ``tunnel.sv:362``, ``handshake_sync.sv:79``), and two
are new with the RTL changes since: an inverted clock pin on the row gate of word 20 in tunnel 3's
ingress FIFO, and ``cleared_q`` inverted in the write half's reset handshake of the transmit FIFO.
Neither new survivor has been looked into, and the miss is listed in ``signoff/pending``.

Also fixed
----------

The merge of the clock gate work left ``scan_en`` connected twice on ``u_receiver``, so the top did
not elaborate and the design and bench checks stopped with ``Duplicate pin connection``. One
connection was removed (9d8a316) before any of the runs above.

Not run
-------

Gate-level simulation, equivalence and the layout checks were not run on this change. The bench
does not check the share of link slots between the through source and the tunnels, only that the
PCS carries frames in at least 95% of the cycles under load.
