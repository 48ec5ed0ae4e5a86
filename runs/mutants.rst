Mutation runs
=============

Current run
-----------

At commit c2152da, after the merge of the clock gates and FIFO row gates and the change of the mux's
arbitration, ``signoff run signoff/istres_utr.toml --only coverage,mutants -j 3`` (678 s) caught 25
of 30 general mutants and 16 of 20 in control logic, so the general bar is missed by one. The mux's
survivor below went with the old arbitration, and two new survivors came with the gate and FIFO
changes (:doc:`through_slot`). The rest of this section is the run before those changes.

With all eleven bench runs passing, ``signoff run signoff/istres_utr.toml --only
design,bench,mutants -j 4`` (default draw, 411 s for the mutants on four threads) caught 26 of 30
general mutants and 16 of 20 in control logic, against bars of 26 and 14. The bench itself took
56 s in that run, build included, and the eleven runs about 6 s of simulation together.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Survived
     - Bar
   * - general
     - 26
     - 4
     - 26
   * - control
     - 16
     - 4
     - 14

The previous full run on the same RTL, before the last bench changes, caught 25 and 17 (one control
mutant was then set aside as touching only a RAM's idle pins, and is drawn again now). The run
before the link-up rule caught 19 and 15. Most of the gain came from checks at the ports that the
bench had not made before:

.. list-table::
   :header-rows: 1

   * - Surviving mutant
     - Caught now by
   * - endpoint-0 credit counter of a proxy stuck high
     - ``test=credits``: the far end keeps its endpoint-0 slot, so OUT and PING to endpoint 0 get
       NAK and a second SETUP no answer, on every port
   * - a slot-free notice for slot 0 ignored by a tunnel
     - ``test=credits``: two endpoint-0 IN frames in a row on every port
   * - a proxy that does not see its tunnel in core reset
     - ``test=reset_sweep``: OUT and PING on every port while ``core_rst_n`` is held for 3 us
   * - ``TX_FRAMES`` counter bit, framer's frame event stuck
     - ``test=workload``: ``TX_FRAMES`` and ``RX_FRAMES`` against the far end's counts
   * - event crossing of ``REPLAYS`` and of ``CONTEXT_OVERFLOW``
     - ``test=idle`` (every counter 0 when idle), ``test=link`` (``REPLAYS`` equal to the far end's
       go-backs), ``test=proxy`` (no overflow counted across ``utmi_rst_n``)
   * - ``bad_access`` of the register block
     - ``test=proxy``: byte, halfword, unaligned and out-of-map accesses must get ERROR
   * - receive FIFO write pointer not cleared after a core reset
     - ``test=reset_sweep``: one far-end frame between two short core resets must count once in
       ``RX_FRAMES``

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw
     - Place
     - Mutant
     - Likely reason, read from the RTL and not proved
   * - general
     - ``packet_mux.sv:94``
     - ``!at_thru`` stuck at 1 in ``wait_room``
     - the mux waits at the through turn only while the transmit FIFO lacks room, which lasts a
       few cycles, so only the round-robin order changes a little
   * - general
     - ``tunnel_ingress.sv:77``
     - ``in_packet`` stuck at 1 in tunnel 1
     - packets that start while ``ENABLE`` is low are kept, but the restart at the ``ENABLE`` rise
       drops them anyway; the table-full guard is never needed behind the proxy's three-packet
       limit
   * - general
     - ``tunnel.sv:362``
     - the ingress crossing's clear left out of tunnel 2's ``busy``
     - the crossing's own wake flag probably still opens the gate; ``test=idle`` runs
       ``utmi_rst_n`` with tunnel 2's gate closed and OUT packets after it, and passes
   * - general
     - ``handshake_sync.sv:79``
     - ``src_block`` left out of the configuration handshake's ``idle``
     - a word taken while the core is in reset is cleared and sent again after the reset, so the
       core probably ends with the same value; ``test=reset_sweep`` writes ``REPLAY_TIMEOUT``
       during a held core reset and passes
   * - control
     - ``pcs_aligner.sv:97``
     - ``last_lane_valid`` set by any valid word
     - the bench's PCS always sends idle or start words in the right lane, so a single stray
       control character never comes
   * - control
     - ``port_proxy.sv:443``
     - the IN decision's condition inverted for ``answer_toggle_q`` of proxy 2
     - the context toggle does not change between the decision and the DATA packet
   * - control
     - ``tunnel_transmit.sv:443``
     - ``retx_enable`` of tunnel 0 never reset
     - probably written before its first use after every reset
   * - control
     - ``ingress_packer.sv:129``
     - ``open_q`` of proxy 1's packer kept at 0 after its clear
     - not looked into

The four general survivors may be equivalent at the ports, or close to it. The first two would
need a test that forces a rare timing (the transmit FIFO without room at the through turn, a packet
in the commit cycle of a full frame table), which the bench does not make on purpose.

First run
---------

The first full mutation run (default draw, 532 s on four threads) caught 18 of 30 general mutants
and 12 of 20 in control logic, with the bench's first two runs only. Before it could run at all, the
bench failed on the RTL as Yosys reads it. Yosys writes the lane update
``gather_q[lane_q*8 +: 8] <= hold_old_q`` of ``rtl/ingress_packer.sv`` as a part-select with a
negative base, which Verilator simulates as a write to lane 0 only, so bytes 1 and 2 of every
ingress word were lost. The update is now a loop over the lanes with constant part-selects, which
reads the same in both tools. The same run showed that the bench's AHB master drove the address
phase on the clock edge at which the slave samples it, and the master now drives after the edge.
