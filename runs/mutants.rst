Mutation runs
=============

Current run
-----------

At commit f8b8ee5, with the NAK mend of ``tunnel_transmit`` (RTL of 6246dcb) and the probe step of
``test=link``, ``signoff run signoff/istres_utr.toml --only lock,design,bench,coverage,mutants -j 2
--out build/function17`` passed all five checks in 68 minutes, beside a layout run. It caught 26
of 30 general mutants and 18 of 20 in control logic, and the survivors are the same as at b7a5577
(general 3, 22, 25 and 29, control 100 and 102, now at ``tunnel_transmit.sv:589``). The bench passed 19 of 19 items and coverage 3 of 3; its percentages
were not read on this run.

At commit b7a5577, with the descriptor record pool (RTL of 83846a0) and its three bench steps,
``signoff run signoff/istres_utr.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/function1`` caught 26 of 30 general mutants and 18 of 20 in control logic in 2,136 s, beside
a layout run. The survivors are the same as at d804ac8: general 3, 22, 25 and 29, control 100
(``answer_toggle_q``, ``port_proxy.sv:674``) and 102 (``retx_enable``, ``tunnel_transmit.sv:583``).
The bench passed 19 of 19 items, and coverage was 99.05% of lines and 98.70% of branches.

At commit d804ac8, with the SETUP table key and the per-configuration interface records and their
bench steps, the same check (``--out build/function3``, ``-j 3``) caught 26 of 30 general mutants
and 18 of 20 in control logic in 1,382 s, beside a layout run. The bench passed 19 of 19 items,
and coverage was 98.88% of lines and 98.47% of branches. The changed RTL redrew the mutants of the edited files. Before the other-speed step
the same check at 439c159 caught 25 of 30, and one new general survivor was answered with a bench
step written from the specification:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - ``port_proxy.sv:818``, ``watch_open`` stuck at 1 in the logic of proxy 1's ``watch_q``, so
       the descriptor watch stays open after the status stage
     - caught by ``test=proxy``, step ``proxy_other_speed``: after SetConfiguration the host reads
       GetDescriptor(OTHER_SPEED_CONFIGURATION), whose data puts OUT 2 in another interface. With
       the watch open the proxy parses it, and a repeated OUT on 2 after SetInterface is taken as
       new (``port 1 OUT to address 86 endpoint 2 with DATA0 got NYET``, in a copy of the RTL with
       ``watch_q`` held at 1 in proxy 1)

The run before, at bcef622 on the RTL of 583f51e, caught 26 of 30 and 18 of 20 in 876 s. Two
control survivors of its draw were answered there:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - ``ingress_packer.sv:139``, the load of ``first_config_q`` in proxy 1 stuck at 0
     - caught by ``test=proxy``, step ``proxy_second_configuration``: the host reads the
       descriptors of both configurations and then sends DATA1 on OUT 2 after SetInterface on
       interface 0. With the flop at its start value of all ones the second descriptor is parsed
       and the packet is dropped (``port 1 OUT to address 100 endpoint 2 with DATA1 got ACK``).
       With a start of zeros no descriptor is parsed, and the repeated OUT step fails
   * - ``ingress_packer.sv:183``, ``open_q`` of proxy 1 never set
     - caught by ``test=reset_sweep``, step ``sweep_flush_in_packet``: the far end restarts seven
       times inside one OUT packet. The packer writes its flush mark at once, loses it to a data
       word, and the tunnel drops the packet sent again (``port 1 OUT after a FLUSH inside the
       packet never reached the far end``)

The first form of the FLUSH step (commit 4ddf3e3) caught the ``open_q`` mutant in a hand-made copy
but not in the check, which caught 26 and 17 there in 829 s. It gave one FLUSH per packet, and
whether that FLUSH met the cycle that loses the mark depended on clock phases that differ between
the copy and the check's netlist. The step as kept gives a packer that writes its marks at once a
new byte lane at every restart (:doc:`../doc/verification`, Proxy-side steps).

The general survivors (``clock_gate.sv:9``, ``tunnel.sv:394``, ``crossing_reset.sv:75`` and
``handshake_sync.sv:37``) are those of the runs below. The two control survivors are the ones of
the earlier runs, now drawn at ``port_proxy.sv:674`` and ``tunnel_transmit.sv:583``, and we found
no input at the ports that tells them from the design:

``answer_toggle_q`` of proxy 2 (``port_proxy.sv:673``)
  The mutant loads the register in every cycle except the IN decision, from the same lookup. The
  PID is sent from it in cycle 6 and a clean host ACK loads its inverse, so the two differ only if
  the selected IN context's toggle or mark, or its slot's toggle, changes between the decision
  and the handshake. A full slot keeps its toggle, a flush spoils the packet and blocks the ACK,
  flips and notices act on OUT contexts, and a SETUP cannot come inside the transaction. What is
  left is a standard request that takes effect in that window. ClearFeature for the endpoint,
  SetConfiguration and SetInterface on the endpoint's own interface need the host to use the
  endpoint before the request's status stage, which it never does. SetInterface on another
  interface of the device does mark the context, and the mutant then sends the slot's toggle, but
  the specification takes the far device's toggle as right for IN contexts, so the two are equal.

``retx_enable`` of tunnel 0 never reset (``tunnel_transmit.sv:584``)
  The flop then keeps its value while ``core_rst_n`` is low, so the retransmit RAM may see an
  enable with ``retx_write`` and ``retx_addr`` at their reset values. That is a read, and its data
  reaches ``tx_data`` only after a grant, whose own read cycles load new data first. At the first
  edge after the release the flop takes ``read_now | write_valid`` as in the design.

Run at d7be2ae
--------------

At commit d7be2ae, with the port mends and their bench steps, ``signoff run signoff/istres_utr.toml
--only lock,design,bench,coverage,mutants -j 4`` caught 26 of 30 general mutants and 17 of 20 in
control logic, with coverage at 98.97% of lines and 98.61% of branches. The mutants took 1,141 s
beside a layout run. The new RTL redrew the mutants of the edited files, and the bench as first
extended caught 22 of 30. Four new general survivors were answered with bench steps written from
the specification, and each step was seen to fail with its mutant on:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - ``tunnel_transmit.sv:327``, ``setup_order[2]`` of tunnel 2 inverted
     - caught by ``test=proxy``, step ``proxy_setup_table``: six rounds of SETUPs to five and more
       devices, after which every device that the table must hold gets a stale answer, which must
       be granted back at once (``tunnel 2 granted no credit of class 1 within 10 us of the stale
       answer``)
   * - ``ingress_packer.sv:135``, the SetInterface code of proxy 0 with bit 1 stuck at 0
     - caught by ``test=proxy``, the SetInterface step now on every port: the endpoints of the
       other interface keep DATA1 (``port 0 OUT to address 113 endpoint 1 with DATA0 got ACK``)
   * - ``usb_link_state.sv:159``, ``activity`` of proxy 2 stuck at 1 in the idle timer's load
     - caught by ``test=idle``, where all four ports now go through a high-speed idle at once
       (``port 2 suspend: full-speed revert 3200.0 us after the bus went idle, expected 3000 to
       3125 us``)
   * - ``port_proxy.sv:508``, ``context_overflow`` of proxy 0 stuck at 0
     - caught by ``test=proxy``, the overflow step now on every port (``CONTEXT_OVERFLOW after
       four refused tokens on port 0: register 030 reads 00000000, expected 00000004``)

The other four general survivors are those of the run below (``crossing_reset.sv:75``,
``handshake_sync.sv:37``, the row gate clock of ``u_ingress_fifo3`` and ``proxy_reset`` in tunnel
2's ``busy``), with the arguments given there. The control survivors are ``port_proxy.sv:652``
(``answer_toggle_q``), ``tunnel_transmit.sv:570`` (``retx_enable`` never reset) and
``ingress_packer.sv:167`` (``open_q``), the three of the earlier runs at their new lines. No
cheap step from the specification was found for them: the first differs only if a toggle changes
between the IN decision and the host's ACK, the second only drives the ring RAM's enable during
``core_rst_n``, and the third writes a flush mark into an OUT packet that the flush already marks
as lost.

Run at 2e894be
--------------

At commit 2e894be, with the shared reset handshakes and the wider register-block gate, the CI
trial's ``check-function`` (``--only lock,design,bench,coverage,mutants -j 4``) caught 26 of 30
general mutants and 17 of 20 in control logic, with coverage at 99.33% of lines and 98.98% of
branches. The mutants took 658 s beside a sign-off run. The change redrew the mutants of the edited
files, and two new general survivors came with it:

.. code-block:: text

   note: survivor 24 (all): rtl/crossing_reset.sv:75: u_slice_core_reset.request_q stuck at 0
   note: survivor 28 (all): rtl/handshake_sync.sv:37: u_reg_block.u_config.src_block stuck at 0 in '~src_block', in the logic of u_reg_block.u_config.idle

``request_q`` holds the block one cycle after the request falls, so that registered outputs are
computed once from settled pointers. With it stuck at 0 the slices' FIFOs unblock a cycle earlier,
which the bench does not see. ``src_block`` keeps the configuration's source from starting a copy
while the other side is in reset; the copy is cleared by the same handshake, so the bench sees no
difference either. Both want a bench step that checks the exact cycle of the first word after a
reset, and the bench is locked for this change, so they stay survivors here. The other five
survivors are those below (``clock_gate.sv``, ``tunnel.sv:362``, ``port_proxy.sv:494``,
``tunnel_transmit.sv:443``, ``ingress_packer.sv:129``). One intermediate draw, before the
register-block gate was opened for a whole clear, also left the inverted ``wake`` of
``u_bus_utmi_reset`` as a control survivor, since a gate that opens too often changes no output.

Earlier runs
------------

At commit 209cbb8, ``signoff run signoff/istres_utr.toml --only lock,design,bench,mutants -j 3
--out build/s_mut`` caught 27 of 30 general mutants and 17 of 20 in control logic, against bars of
26 and 14. The mutants took 809 s and the bench 319 s, build included, on a machine shared with
other runs. The draw is the default one. The RTL is that of the framer change (70a6a71, 27 and
17), and the bench has the tunnel-frame, context and clock-stop steps of ``test=reset_sweep``,
which changed neither the draw nor the survivors. The same check at 7252c91, before the
``core_clk`` rounds, also gave 27 and 17 (743 s). The earlier figures were 27 and 17 at 23489f8
(633 s), 27 and 16 at dbd85b4 (572 s) and 53d8c04 (705 s), and 25 and 16 at 8a4a52c (635 s).

.. list-table::
   :header-rows: 1

   * - Draw
     - 8a4a52c
     - 53d8c04
     - dbd85b4
     - 23489f8
     - 209cbb8
     - Bar
   * - general
     - 25 of 30
     - 27 of 30
     - 27 of 30
     - 27 of 30
     - 27 of 30
     - 26
   * - control
     - 16 of 20
     - 16 of 20
     - 16 of 20
     - 17 of 20
     - 17 of 20
     - 14

.. code-block:: text

   PASS  bench        19 of 19 items passed, 319 s
   PASS  mutants      2 of 2 items passed, 809 s
           note: survivor 99 (control): rtl/port_proxy.sv:494: 'decide && token_kind == TOKEN_IN' inverted as the condition of 'end else if (decide && token_kind == TOKEN_IN) begin', in the logic of u_proxy2.answer_toggle_q
           note: survivor 100 (control): rtl/tunnel_transmit.sv:443: u_tunnel0.u_transmit.retx_enable is never reset
           note: survivor 101 (control): rtl/ingress_packer.sv:129: the value after 'open_q <= 1'b0;' stuck at 0, in the logic of u_proxy1.u_packer.open_q

The three general survivors are those of ``clock_gate.sv``, ``tunnel.sv:362`` and
``handshake_sync.sv:79`` below, and the three control survivors are discussed after them. The
scratch changes that the new steps were tried on (the framer's drop removed, a context taken only
with credit, and a ``crossing_reset`` that stops clearing early) are not drawn as such, so they
count only in the verification plan. The draw has two mutants near them, ``framer.sv:95`` (the
frame end of through and tunnel frames stuck at 0) and ``crossing_reset.sv:86`` (the transmit
FIFO's write-side ``cleared_q`` inverted), and ``test=reset_sweep`` catches both, as before.

General survivors at 8a4a52c
----------------------------

Two survivors now fail a bench step written from the specification. Each was first made by hand
in a copy of the RTL under the build folder, with the bench built on the copy, and the step was
seen to fail there and to pass on the design. The other three have a written argument, and for
them the copies were also run through all twelve runs of the bench of bef9df9 with a probe that
folds every output port change, with its time, into one hash.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - ``tunnel_ingress.sv:77``, ``in_packet`` of tunnel 1's ingress stuck at 1
     - caught by ``test=proxy``. With ``ENABLE`` low each port accepts three OUT packets, which a
       tunnel drops, so after a ``utmi_rst_n`` the proxy is told again of all three credits and a
       fourth packet gets NYET. The mutant keeps packets that start while ``ENABLE`` is low and
       commits them, so the tunnel counts them as queued and tells the proxy of no credit: port 1
       answers NAK
   * - ``crossing_reset.sv``, ``cleared_q`` of the transmit FIFO's write half inverted
     - caught by ``test=reset_sweep``. ``link_tx_rst_n`` comes while the FIFO holds words and
       ``u_cg_link`` has shut. The write half must not report ``holding`` before its clock has
       cleared the pointers. The mutant reports it at once, the read side restarts from 0 against
       the old write pointer and sends stale words 88 ns after the release (``frame word 177fbf26
       on pcs_tx with no start word``)
   * - ``clock_gate.sv``, clock pin of the row gate of word 20 in ``u_ingress_fifo3`` inverted
     - equivalent at the ports, below
   * - ``tunnel.sv:362``, ``proxy_reset`` left out of tunnel 2's ``busy``
     - equivalent at the ports, below
   * - ``handshake_sync.sv:79``, ``src_block`` left out of the configuration handshake's ``idle``
     - not equivalent, but only in timing that the specification leaves open, below

Row gate clock inverted
  The cell's latch then opens while ``utmi_clk`` is high, so it holds the word-20 write strobe
  of the current cycle and passes a rising edge to the row at the falling edge of ``utmi_clk``.
  The strobe and ``wr_data`` come from registers on the rising edge, so the row takes the same word
  in the same cycle, half a period early. The read side can select word 20 only after the write
  pointer that covers it has crossed four synchronizer stages, and the writer reaches word 20
  again only after the read pointer has passed it, so nothing reads the row in that half period.
  A write pointer cleared by ``utmi_rst_n`` between the two edges leaves a word that is written
  again before it is read. The output hash of all twelve runs equals the design's.

``proxy_reset`` out of ``busy``
  The tunnel sets ``flush_owed`` on every edge on which it sees ``proxy_reset``, and ``flush_owed``
  cannot clear while ``proxy_reset`` is high, because the FLUSH notice loads only without it.
  ``flush_owed`` is itself a term of ``busy``, so ``busy`` differs only on the first such edge. If
  that edge is the last one of the gate's hold, the gate skips one edge until the reset
  handshake's ``wake`` opens it again. A probe saw this once, at 10.9 us in ``test=resets`` with
  seed 3. A tunnel whose ``busy`` was 0 has no timer, frame or notice running, every action on
  ``proxy_reset`` is a level repeated on each edge for at least three cycles, and every input that
  could arrive in that cycle is a wake flag of the gate. The output hash of all twelve runs equals
  the design's, including that run.

``src_block`` out of the configuration ``idle``
  ``src_clear`` already takes priority in the same register, so the mutant matters only while the
  ``hclk`` half is in its own ``clearing`` after ``hreset_n`` and the core half has nothing to
  clear, about four ``hclk`` cycles. A configuration write in that time is taken at once instead
  of after the handshake, and the core gets it up to about 100 ns earlier. A value written and
  overwritten in that window also reaches the core, which the design skips. The registers section
  allows both (a bound of about 120 ns or 310 ns on the latency, and "intermediate values of quick
  successive writes may never reach the core"), so no check from the specification tells them
  apart. The output hash differs in every run, from the first ``thru_in_ready`` pulse of the
  register region after the first reset (one core cycle earlier at 538 ns in ``test=idle``), and
  every run passes.

Control survivors at dbd85b4
----------------------------

The same command at dbd85b4 (the RTL of 53d8c04 with the proxy and FIFO changes merged since)
caught 27 of 30 and 16 of 20 in 572 s, with the three general survivors above and the four control
survivors of the earlier runs, now placed at ``pcs_aligner.sv:97``, ``port_proxy.sv:494``,
``tunnel_transmit.sv:443`` and ``ingress_packer.sv:129``. Each was made by hand in one copy of the
RTL under the build folder, switched on by a plusarg of its own and only in the instance that the
check drew, and the bench was built on that copy with a probe that folds every change of an output
port, with its time, into one hash. With no plusarg the copy is the design. The flop that is never
reset was started at all ones, as the check's runs start it (``+verilator+rand+reset+1``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - ``pcs_aligner.sv:97``, ``last_lane_valid`` set by any valid word once locked
     - caught by ``test=outage``. After a link-up the PCS delivers twelve words that are neither
       idle nor start and then, with no idle word, a start word and a through frame. One control
       character must not lock the aligner, so the frame must not leave on ``thru_out_``. The
       mutant takes the lane of the start word as confirmed by the words before it, locks on it and
       forwards the frame (``a through frame whose start word was the only control character since
       the link-up left on thru_out``)
   * - ``port_proxy.sv:494``, the IN decision's condition inverted for ``answer_toggle_q`` of
       proxy 2
     - equivalent at the ports, below
   * - ``tunnel_transmit.sv:443``, ``retx_enable`` of tunnel 0 never reset
     - equivalent at the ports, below
   * - ``ingress_packer.sv:129``, ``open_q`` of proxy 1's packer stuck at 0
     - no difference at the ports in any run, but only by a timing argument, below

The copy was built with the bench of 23489f8, and all twelve runs were made on it with no plusarg
and with each of the four, 60 runs in all. For the last three every run passed with the same
output hash as without the mutant, for example ``20231580e5822d45`` after 9,142 output changes in
``test=reset_sweep`` and ``10c4a8637e8bad1b`` after 8,187 in ``test=workload``. With the aligner
mutant ``test=outage`` fails, and ``test=reset_sweep`` passes with another hash, probably because
its ``link_rx_rst_n`` steps let the aligner lock one control character early, which no check of
that run can see.

IN toggle register loaded outside the decision
  The mutant loads ``answer_toggle_q`` with ``context_toggle`` on every edge of the proxy's gated
  clock except the IN decision, where it holds. The register is read only when ``fire`` starts an
  answer, several cycles after the decision, and the gate passes at least the edge after the
  decision, since it stays open one cycle after ``lookup_valid_q``. So the mutant answers with the
  toggle of a cycle after the decision instead of the one at the decision, and these are the same:
  the lookup result (``hit``, the selected context) is held until the next token, which the host
  cannot send before the answer, and the toggle of an IN context moves only on the host's ACK
  after the data, on a SETUP accepted on its partner endpoint, or at its allocation, where the
  output is the initial toggle of the held token. OUT_ACK notices and flushes touch only contexts
  in the outstanding queue, which are OUT contexts, and a context index is reused only after
  ``rst_n``, which empties the queue too.

Retransmit enable without reset
  The flop is loaded with ``read_now | write_valid`` on every edge of the tunnel's clock, and both
  are 0 while the core is in reset, so it differs from the design only from the reset (or power-up)
  until the next edge of that clock. In that time the macro sees its enable with ``retx_write``, which keeps its
  reset, at 0, so the mutant adds one read of address 0. The transmit side takes ``retx_rdata``
  only at word 5 and later of a frame, three edges after the read that it issued for that word,
  so the stray word is overwritten before any use, and no write can come from it.

Packer flush mark ahead of an open packet
  ``open_q`` is used only to hold the owed flush mark behind a packet that is being written. Stuck
  at 0, the mark leaves as soon as the output register is free, ahead of the rest of a packet that
  was open when a FLUSH notice or ``tunnel_in_reset`` came. That packet is lost in both cases, since
  the same clear marks it lost and its trailer carries BAD. The tunnel's drain then ends at the
  early mark, the rest of the packet is written into the ring and dropped at the BAD trailer by
  moving the write pointer back, and nothing is committed. What changes is time: the tunnel can
  send a FLUSH that it held back for the mark, and after it the CREDIT and SLOT_FILL notices, up to
  one packet earlier. Only the proxy acts on them, and its port is busy with the open packet until
  its end. In the design the mark follows the trailer by one word, and the chain from there to the
  proxy's new credit is three FIFO crossings (the mark, the FLUSH notice and the CREDIT notice),
  about 250 to 300 ns by our estimate, while
  the next token of that port is decided no sooner than about 380 ns after the packet's last byte
  (the NAK, the host's gap of eight cycles and the token). We did not prove that the chain always
  ends first, so this survivor stays open as an estimate and not a proof.

Earlier runs
------------

At c2152da, ``signoff run signoff/istres_utr.toml --only coverage,mutants -j 3`` (678 s) caught 25
and 16, with the survivors listed above. Before the clock gates and the mux change, with all eleven bench runs passing, ``signoff run signoff/istres_utr.toml --only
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

Survivors of that run
~~~~~~~~~~~~~~~~~~~~~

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
