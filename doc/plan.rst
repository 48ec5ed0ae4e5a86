istres-utr specification
========================

istres-utr is the USB 2.0 tunnel router of the zonal SerDes bridge. It carries four high-speed USB
ports across the bridge's serial link to a far zone, which may be several hops away, and it forwards
frames for other zones between the link and a through port to the neighbouring link block. It is one
flat block on IHP SG13G2 with eight SRAM macros and about 32,000 standard cells, clocked at 115 MHz
in its core. This document is the specification of the block. The ports, the PCS coding and the
registers are in :doc:`interface`, and the protocol models in :doc:`protocol_model`.

The requirements are those of "istres-utr: requirements", and the plan that this document refines is
"istres-utr architecture". Where this document gives a limit, it is the specification's limit.

How a transfer moves
--------------------

Take a host writing 512 bytes to a bulk OUT endpoint behind port 0. The host sends an OUT token and a
DATA0 packet on ``utmi0_``. The proxy checks the token's CRC5, finds or allocates the endpoint
context, and checks the packet's CRC16 while it packs the bytes into 32-bit words and writes them
into the ingress FIFO of tunnel 0. It answers NYET within 8 ``utmi_clk`` cycles, and the context is
now pending. Tunnel 0 reads the words on the core clock and writes the payload into its retransmit
ring. When the trailer word arrives, the tunnel enters the packet into its frame table (start
address, length, context, address, endpoint, toggle and kind), and the packet becomes the tunnel's
newest DATA frame with the next sequence number. The five header words are built from the frame table
each time the frame is sent, so the acknowledgment and credit counts in H1 are always current. The
proxy accepted the packet only while it held a far-end credit of its class, so the frame can go at
once. The packet mux picks it by deficit round robin, and the framer appends the CRC-32 and sends it
on the PCS at 100 MHz. The frame stays
in the ring until the far end's acknowledgment count passes its sequence number. Then the tunnel
frees it and sends an OUT-acknowledged notice to the proxy, which flips the context's toggle and
clears pending, so the host's next PING gets ACK.

IN data goes the other way. The far end polls the device, and sends an IN DATA frame only when it
holds a credit for one of our prefetch slots. The receiver checks the CRC, and the tunnel writes the
payload into a free slot of its prefetch buffer and, when the CRC is good, sends a slot-fill notice to
the proxy. The next IN token for that endpoint is answered from the slot. When the host acknowledges
the data, the proxy frees the slot, and the tunnel grants one credit back to the far end.

Frames for other zones (hop field not zero) pass the receiver cut-through to ``thru_out_`` with the
hop field decremented, and frames from ``thru_in_`` join the mux as a fifth source.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Function
   * - ``port_proxy``
     - ``u_proxy0`` to ``u_proxy3``
     - ``utmi_clk``, behind ``u_cg_proxy`` past the input registers
     - UTMI+ receive and transmit, CRC5 and CRC16, endpoint contexts and toggles, token answers,
       OUT packets into the ingress FIFO, IN data from the prefetch buffer
   * - ``tunnel``
     - ``u_tunnel0`` to ``u_tunnel3``
     - ``core_clk`` behind ``u_cg_tunnelN``
     - ingress, retransmit ring, sequence, acknowledgment, replay, credits, CONTROL and RESYNC
       frames, prefetch writes, slot accounting
   * - ``packet_mux``
     - ``u_packet_mux``
     - ``core_clk`` behind ``u_cg_link``
     - deficit round robin over the four tunnels, the through path served after every tunnel
       frame, end of a through frame whose source stops
   * - ``framer``
     - ``u_framer``
     - ``core_clk`` behind ``u_cg_link``, then ``link_tx_clk``
     - CRC-32, 32-word transmit FIFO, start and idle words on the PCS
   * - ``receiver``
     - ``u_receiver``
     - ``link_rx_clk`` (FIFO write side behind ``u_cg_receiver``), then ``core_clk`` behind
       ``u_cg_link``
     - alignment, idle filtering, receive FIFO, CRC-32 check, routing by hop field, through CRC
       correction
   * - ``through_path``
     - ``u_through_path``
     - ``core_clk`` behind ``u_cg_regs``
     - skid buffer at the west edge and register slices to and from the east
   * - ``reg_block``
     - ``u_reg_block``
     - ``hclk`` (registers behind ``u_cg_bus``), core side behind ``u_cg_regs``
     - AHB-Lite slave, configuration, status, counters, interrupt, gate force-on bits
   * - ``clock_control``
     - ``u_clock_control``
     - ``core_clk``, not gated
     - busy and wake flag registers, gate enables, the six regional gates

Every SRAM, clock gate, synchronizer and reset synchronizer sits behind a wrapper
(``sram_sp_512x32``, ``sram_tp_512x32``, ``clock_gate``, ``cdc_sync``, ``reset_sync``), every
crossing of words uses ``async_fifo`` or one of the link unit's FIFOs, and every crossing half takes
the other domain's reset through ``crossing_reset``. The ingress, notice and slot-free FIFOs of a
port share one ``crossing_reset`` pair, and the 32-word FIFOs read through registered one-hot word
selects rather than a multiplexer driven by the read pointer.

.. include:: units/port_proxy.rst
.. include:: units/tunnel.rst
.. include:: units/packet_mux.rst
.. include:: units/framer.rst
.. include:: units/receiver.rst
.. include:: units/through_path.rst
.. include:: units/reg_block.rst
.. include:: units/clock_control.rst
.. include:: units/wrappers.rst

Link protocol
-------------

Each tunnel runs its own end-to-end protocol with its peer in the far zone. The link delivers frames
in order. A frame can be lost or corrupted, and a corrupted frame is dropped by the CRC check, so
both are a loss. The link never reorders or duplicates frames, and a duplicate arises only from a
replay. A loss of lock is treated the same way: to the protocol an outage is a run of frames lost in
both directions, which the replay recovers. The frame format is in :doc:`interface`.

Sequence and acknowledgment
  DATA frames carry the sequence numbers 0, 1, 2 and so on, modulo 256. Each end keeps the next
  sequence number it expects. A DATA frame with that number and a good CRC is accepted. A frame
  behind it (a replay of one already accepted) is dropped, though its acknowledgment and credit
  fields are still used, and the receiving end then owes an acknowledgment. A frame ahead of it (an
  earlier one was lost) is dropped, and the receiving end sends a CONTROL frame with the NAK flag,
  once for each gap. Every frame carries its sender's acknowledgment count (the next number it
  expects) and its two credit counts.

Replay
  On acknowledgment count A, the sender frees every frame before A. If the oldest unacknowledged
  frame has waited longer than the replay timeout (register ``REPLAY_TIMEOUT``, 4,096 core cycles
  after reset), or a NAK arrives, the sender sends every unacknowledged frame again from the oldest,
  with its original sequence number, header and payload (go-back-N).

Credits
  Our end has four prefetch slots per tunnel. Slot 0 is kept for endpoint 0 (class 1), and slots 1
  to 3 are general (class 0). The far end may send an IN DATA frame of a class only while the credits
  we granted in that class exceed the frames of that class it has sent. The same rule holds the
  other way for OUT frames and the far end's slots. A replay uses no new credit.

  Each tunnel keeps a record of its full slots, from the frame that fills a slot to the proxy's
  slot-free notice for it. The record outlives a resynchronization, because the proxy may keep a
  slot whose data the host may already have taken (see Flushes). After a resynchronization the
  granted count of each class starts at the number of its slots that are free in the record, and
  it grows by one with each slot-free notice. Neither end assumes a starting value for the other's
  counts. Each takes them from the H1 of the other's RESYNC or RESYNC_ACK and counts its own frames
  of each class from 0. A core reset, or a reset of the proxy's side of the port slice, starts the
  record with every slot full, and the proxy frees the empty ones with slot-free notices once the
  reset has ended.

  A credit is taken when a packet is queued. The tunnel passes every credit that the far end grants
  to its proxy as a CREDIT notice, and the proxy keeps one counter for each class. OUT and PING get
  NAK while the counter of their class is zero, so a bulk frame never waits for credit in the ring,
  where it would hold back an endpoint-0 frame behind it. A SETUP must always be answered, so the
  proxy accepts it without a credit and its endpoint-0 counter may go below zero. The tunnel sends
  a DATA frame for the first time only while the far end has granted more credits of its class than
  it has been sent frames of that class, and a frame that waits for credit holds back the frames
  behind it, since DATA frames leave in sequence order.

CONTROL frames
  A tunnel that owes an acknowledgment, a credit or a NAK and has no eligible DATA frame sends a
  CONTROL frame, which is a header and a CRC. It needs no credit, no sequence number and no
  retransmit space. This keeps a one-way stream going.

Probes
  A CONTROL frame can be lost, and the credit or the end of a hold that it carried with it. The end
  that is waiting repairs this. An up tunnel with nothing unacknowledged runs its replay timer while a
  DATA frame is held back or while every credit of a class that the peer granted is taken by a
  queued packet, and on expiry it sends a CONTROL frame with NAK set (a probe). A NAK that finds
  nothing to replay makes the receiving end send a CONTROL frame with its current counts. A tunnel
  with nothing to send, nothing unacknowledged and a credit in both classes runs no timer, so its gate
  closes when the link is idle.

Link loss
  A tunnel keeps its retransmit ring, sequence numbers, acknowledgment count, credit counts and
  prefetch slots across a loss of lock. While ``pcs_rx_locked`` is low it goes on as before. It
  sends frames, which are lost if the far end does not receive them, runs its timer, and takes OUT
  packets from its proxy and the frames still in the receive FIFO. When the link comes back, an up
  tunnel sends one probe as soon as it can. The peer answers the NAK by replaying its unacknowledged
  frames from the oldest, or with a CONTROL frame if it has nothing to replay, so both ends learn
  the acknowledgments and credits lost in the outage within one round trip. A lost probe is covered
  by the replay timer and the probe rule above. A tunnel that was resynchronizing when the link went
  down carries on with its RESYNC sequence. If the far end took a core reset during the outage, its
  RESYNC restarts us. Only a core reset of either end, ``utmi_rst_n`` or the ``ENABLE`` bit
  therefore loses packets, and every other packet arrives exactly once.

  For example, take an OUT frame with sequence number 7 that the far end has accepted when the link
  drops, before its acknowledgment is back. We keep frame 7 in the ring. After the link-up our probe
  makes the far end send a CONTROL frame with acknowledgment 8, which frees it. Had both ends
  restarted at link-up, frame 7 would have been rejected when replayed as 7, delivered twice when
  renumbered 0, or lost if the ring was emptied, and the far end would have been granted a full set
  of credits again while our prefetch slots were still full.

Resynchronization
  After each core reset, each rise of the ``ENABLE`` bit, each bus reset on its port and each
  received RESYNC, a tunnel restarts: it clears its sequence, acknowledgment and retransmit state,
  starts its credit counts again as Credits states, sends FLUSH to its proxy, and drops every
  ingress word up to the flush mark that the proxy writes in answer. A link-up is not a restart (see
  Link loss). After a core reset, an ``ENABLE`` rise or a bus reset the tunnel waits one replay
  timeout, so that nothing of the old exchange is still on the link, and then sends RESYNC every
  replay timeout until a RESYNC_ACK arrives. RESYNC_ACK frames before its first RESYNC, and DATA and
  CONTROL frames before the RESYNC_ACK, are stale and are dropped. On RESYNC_ACK the tunnel is up.
  An end that receives a RESYNC answers RESYNC_ACK and owes a CONTROL frame. After every restart a
  tunnel holds back DATA frames until a DATA or CONTROL frame arrives from the peer. Because the
  link is in order, no late repeat of a RESYNC can follow such a frame, so a repeat never wipes data
  already exchanged.

  A bus reset restarts the port's tunnel as an ``ENABLE`` rise does, and the tunnel's RESYNCs carry
  the bus reset flag until a RESYNC_ACK arrives. The far zone then resets every device behind the
  tunnel, and every IN frame that it built before the bus reset is dropped as stale with the rest
  of the old exchange.

Toggles
  An accepted OUT or SETUP packet makes its context pending. OUT is answered NYET and SETUP ACK, and
  PING and OUT tokens to a pending context get NAK. The context's toggle flips, and pending clears,
  only when the acknowledgment of the DATA frame that carries the packet is processed. A replayed
  frame keeps its sequence number and is dropped by the far end as a duplicate, so no toggle changes
  twice. An OUT packet whose toggle does not match is answered ACK and dropped, as USB requires for a
  retry. IN data is sent as DATA0 or DATA1 by the IN context's toggle, which flips on the host's ACK.
  The tunnel passes the far device's toggle of each IN frame (H2) to the proxy with the frame's
  SLOT_FILL notice.

  ClearFeature(ENDPOINT_HALT) and SetConfiguration return the toggles of the endpoints they name to
  DATA0. SetInterface does so only for the endpoints of its interface, and the proxy learns which
  those are from the configuration descriptor that it passes to the host. Each OUT context keeps
  the interface of its endpoint, 0 to 2, from the latest read of the first configuration's
  descriptor, in the context itself. On SetInterface a recorded OUT context of the named interface
  goes to DATA0 and one of another interface keeps its toggle. A context without a record, and
  every IN context, is marked unsynchronized and takes its next toggle from the next packet (OUT)
  or from the far device (IN). On an OUT endpoint without a record a repeated packet that follows
  the request can therefore still be taken as new.

  An answer that the far device gave before the far end took the latest SETUP to its endpoint
  belongs to a control transfer the host has given up, and it must not reach the host as data of
  the new one. This holds on endpoint 0 and on every other control endpoint. The far end
  acknowledges a SETUP before it answers it, and it sends in H3 of each DATA frame its
  acknowledgment count at the time it built the frame. The tunnel keeps the latest SETUP of each
  device in its SETUP table, and drops an IN DATA frame whose H3 is not beyond the SETUP to its
  address and endpoint. Such a frame is still accepted on the link (acknowledged and counted in
  sequence), and since it fills no slot its credit is granted again at once. An answer that is
  already in a slot when the host sends the new SETUP is freed by the SETUP token, as the Flushes
  paragraph below says.

  An entry of the SETUP table holds a device address and the endpoint and sequence number of the
  device's latest SETUP, and a frame is checked against the entry of its address when the
  endpoint is the same. The table has half as many entries as the proxy has contexts, rounded up
  (four with ``EP_CONTEXTS`` 8). Every device that takes SETUPs holds at least two contexts, the
  OUT context of its SETUPs and the IN context that its first SETUP allocates (only a SETUP that
  takes the last free context gets no IN context). Contexts are freed only by a bus reset, which
  restarts the tunnel and clears the table, or by a proxy reset. Between two resets the table
  therefore has an entry for every device that the proxy has sent a SETUP to. A new device that
  finds no free entry takes the one with the oldest SETUP, which happens only after a proxy reset
  while SETUPs of the earlier contexts are still kept. An entry retires 128 frames after its
  SETUP.

  One entry per device, rather than one per endpoint, saves an endpoint compare in every entry. A
  device that uses two control endpoints at once is checked only on the one that took the latest
  SETUP, which the integration notes list. The table is kept in the tunnel rather than in the
  endpoint contexts because the check is made as the frame arrives, on the core clock, and the
  contexts are in the proxy's clock domain.

Flushes
  A restart loses the packets that were pending. The host has already seen NYET for them and moved
  its toggle, so a flush flips the toggle of every pending OUT context and sets that of a pending
  SETUP context to 1, then clears pending. IN data that the proxy is sending when a flush arrives is
  finished with an inverted CRC16, so the host sees a bad packet and asks again. A good SETUP
  token frees every slot that holds data for its address and endpoint, slot 0 for endpoint 0 and
  slots 1 to 3 for any other control endpoint, because that data belonged to the previous control
  transfer.

The message model and the pipeline model of this protocol, their sizes and what they found are in
:doc:`protocol_model`.

Resets
------

There is one reset for each clock. Each is asserted asynchronously and released through a two-stage
synchronizer in its domain, except ``hreset_n``, which resets the ``hclk`` flops directly because
the chip releases it synchronously to ``hclk``. No flop is ever cleared asynchronously by the reset
of another domain, because a running domain would then see its pointers and flags change between
clock edges. Each half of a crossing is cleared by its own domain's reset, and it learns of a reset
at the other end through ``crossing_reset`` (see the wrappers). The other domain's raw reset,
synchronized in two stages, blocks the half's outputs before any pointer changed by that reset can
leave its four-stage synchronizer, and the half then clears its pointers on its own clock. A half
out of its own reset waits until the other half reports that it has cleared, so both ends resume
empty, also when one clock was stopped during the other's reset. The consumer of a crossing drops
its open packet or frame on the same synchronized level: the proxies on ``tunnel_in_reset``, the
tunnels on ``proxy_in_reset`` and the receiver's core side on the receive FIFO's.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Effect on the rest of the block
     - Minimum length
   * - ``core_rst_n``
     - tunnels, mux, framer and receiver core sides, through path, register core side, clock
       control, the core half of every crossing
     - the other half of each crossing blocks and empties. The proxies see ``tunnel_in_reset``,
       NAK every token, and drop pending contexts, slots and outstanding counts. After release
       every tunnel resynchronizes with the far end. A through frame on ``thru_out_`` stops in
       mid-frame without its last word (:doc:`interface`, Through port).
     - 100 ns
   * - ``link_tx_rst_n``
     - the PCS transmit side and the read half of the transmit FIFO
     - the write half blocks with ``free_words`` at 0 and empties. Frames in the FIFO are lost, and
       the far end's replay recovers them.
     - 100 ns
   * - ``link_rx_rst_n``
     - alignment and the write half of the receive FIFO
     - the receiver's core side empties the FIFO. Frames in flight are lost, and replay recovers
       them. An open through frame is ended on ``thru_out_`` with a complemented CRC word.
     - 100 ns
   * - ``utmi_rst_n``
     - the four proxies and the ``utmi_clk`` half of every crossing
     - the tunnels see ``proxy_in_reset``, hold every prefetch slot until the proxy's slot-free
       notice for it and drain the ingress FIFO (tunnel, Proxy reset)
     - 100 ns
   * - ``hreset_n``
     - the register block and the ``hclk`` halves of its crossings
     - the core copy of the configuration returns to its reset values, and the event counters
       restart from zero
     - 100 ns

100 ns covers five edges of the slowest clock (``hclk``), so the two-stage level synchronizer of
every other domain sees the pulse. The handshake needs no longer pulse, because the reset domain's
``clearing`` flag stays set until the other half has cleared. After the later release a crossing
carries words again after about two cycles of the reset domain's synchronizer, five cycles of the
other clock for ``clearing`` and the clear, five cycles of the reset domain for ``holding``, and
five cycles of the other clock for the fall of ``clearing``. Between ``utmi_clk`` and ``hclk`` this
is about 0.3 us. A tunnel takes far longer than that to resynchronize, so no recovery time in this
table changes. A half whose clock is stopped completes the handshake when its clock runs again, and
the other half stays blocked until then.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and edge
     - Sinks
   * - ``core_clk``
     - 8.695 ns
     - chip PLL, north
     - tunnels, mux, framer and receiver core sides, through path, register core side, retransmit
       macros and port A of the prefetch macros
   * - ``link_tx_clk``
     - 10 ns
     - SerDes transmit PLL, east
     - transmit FIFO read side, PCS transmit registers
   * - ``link_rx_clk``
     - 10 ns, within 300 ppm of ``link_tx_clk``
     - recovered clock, east
     - alignment, receive FIFO write side
   * - ``utmi_clk``
     - 16.666 ns
     - USB PHY PLL, south
     - four proxies, the ``utmi_clk`` sides of the port slices' FIFOs, port B of the prefetch
       macros
   * - ``hclk``
     - 20 ns
     - fabric clock, north
     - AHB-Lite slave and registers
   * - ``test_clk_core``, ``test_clk_link_tx``, ``test_clk_link_rx``, ``test_clk_utmi``,
       ``test_clk_hclk``
     - 40 ns
     - tester, one clock on each clock port in ``shift``, up to 0.2 ns apart
     - every register

All five functional clocks are asynchronous to one another. Setup uncertainty is 3% of each period
and hold uncertainty 50 ps. Setup is met at ``slow_1p08V_125C`` with 5% OCV, and hold at the slow and
fast corners.

The test clocks are one tester clock, so the paths between them are timed. The chip may deliver
it to the five ports up to 0.2 ns apart, which the ``shift`` constraints give as a source latency of
0 to 0.2 ns on each test clock. That skew counts on every path from one port's tree to another's,
and drops out within one tree.

Regional gates
  ``core_clk`` runs on a trunk from its north pin to a split point in the channel between the two
  slice columns, then on six branches of matched length to the regional gates ``u_cg_tunnel0`` to
  ``u_cg_tunnel3``, ``u_cg_link`` and ``u_cg_regs``, each at the centre of the logic it feeds. Each
  gate is a ``sg13g2_slgcp_1`` behind ``clock_gate``, with its test enable on ``scan_en``. Below each
  gate an ordinary tree is built. The ungated core flops (synchronizers, reset synchronizers and the
  flag registers of ``clock_control``) hang on branches of the same depth as the gated leaves, so
  they stay within the skew target without hold padding.

Clock trees
  Every sink of the five clocks, macro clock pins included, is built to one window at the slow
  corner, between about 2.1 and 2.7 ns, because in ``shift`` the tester's clock reaches all of
  them. ``flow/cts.tcl`` places the trunks itself. ``core_clk`` runs from its north pin through
  ``sg13g2_buf_16`` stages about 600 um apart to a split point in the trunk channel, then on six
  branches to the regional gates. ``utmi_clk`` runs from its south pin along the proxy band to
  the four proxy gates, and up the channel in rows to taps in the four slices. Trunk and branch
  nets carry a rule of double width and spacing on Metal4 and Metal5. Below the gates, trees of
  at most eight loads a buffer are built and then padded at their roots to the common target
  (2.35 ns at the tree stage, on global-route parasitics), with four rules that signoff-9's
  misses gave (:doc:`../runs/signoff9`):

  - No pad takes a group's latest sink past a cap of 2.55 ns. A group whose mean is below the
    target but whose deep rows are late keeps those rows where they are.
  - Every subtree whose earliest sink is below the window (the cap less 0.42 ns) gets pads in
    front of it, as many as its latest sink allows under the cap, and one that cannot take enough
    is searched below. Pads go in front of buffers and gates, never of a single register.
  - A tree net whose pins spread over more than 500 um is wired like the trunk, on Metal4 and
    Metal5 at double width. Each proxy gate in the pad band also clocks FIFO storage rows in the
    slices, up to 2.3 mm away.
  - A lone register climbs at most 80 um to its leaf buffer, so that no register hangs on a long
    leaf wire.

  The global-route estimate reads some trees slower than the routed database does, so after the
  first ECO rounds a clock round on the extracted routed database puts pads in front of the
  subtrees whose earliest register is more than 0.55 ns before the latest register of all clocks,
  never in front of a regional gate or its trunk (:doc:`../runs/clock_trees`).

  On signoff-8, the run of record (:doc:`../runs/signoff8`), the trunk was built as follows. The
  figures are from the routed database (``make clock-report`` and ``make trunk-record``).

  .. list-table::
     :header-rows: 1

     * - Figure
       - Slow
       - Fast
     * - regional gate clock pins, ``u_cg_tunnel0`` to ``u_cg_tunnel3``, ``u_cg_link``,
         ``u_cg_regs``
       - 0.697, 0.689, 0.710, 0.709, 0.786, 0.715 ns (spread 97 ps)
       - 0.313, 0.311, 0.332, 0.331, 0.370, 0.334 ns (58 ps)
     * - insertion and skew, ``core_clk``
       - 2.649 ns, 0.402 ns
       - 1.160 ns, 0.188 ns
     * - insertion and skew, ``utmi_clk``
       - 2.611 ns, 0.497 ns
       - 1.189 ns, 0.263 ns
     * - insertion and skew, ``hclk``, ``link_tx_clk``, ``link_rx_clk``
       - 2.670, 2.578, 2.517 ns; at most 0.344 ns
       - 1.118, 1.096, 1.074 ns; at most 0.162 ns
     * - ``test_clk`` in ``shift``, all 15,771 sinks
       - 2.114 to 2.670 ns, skew 0.556 ns
       - 0.913 to 1.189 ns, skew 0.276 ns
     * - ``core_clk`` flops behind a regional gate
       - 6,158 of 6,613 (93.1%)
       -

  The ``core_clk`` trunk has 15 nets on the double-width rule, each branch four ``sg13g2_buf_16``
  stages from the pin to its gate. From the pin to the tunnel and register gates 98.6 to 98.8% of
  the wire is on Metal4 and Metal5. The link gate's branch has 81.4%, because its first branch net
  runs 572 of 708 um on Metal3. The ``utmi_clk`` trunk has 14 nets, two to four stages to each
  proxy gate or slice tap, with 98.8 to 99.4% on Metal4 and Metal5. On signoff-7, with the same
  trees and three trunk nets left open by its ECO rounds, the ``test_clk`` skew read 0.665 ns
  (:doc:`../runs/signoff7`).

Gate enables
  A gate's enable is the OR of its region's registered busy flag, its registered wake flags and its
  force-on bit, formed in one core cycle in ``clock_control``. The gate stays open for one more cycle
  after the enable falls. Wake flags come from outside the region and are registered on ungated
  flops: for a tunnel, its synchronized ingress and slot-free write pointers, a clear that the
  slice's reset handshake owes, and a received frame for it (the receiver raises it at least four
  cycles before the frame's first word reaches the tunnel); for ``u_cg_link``, the synchronized
  receive FIFO pointer, a clear that the transmit or receive FIFO's handshake owes, and any
  tunnel's request; for ``u_cg_regs``, ``thru_in_valid``, a received frame bound for ``thru_out_``
  and the synchronized register request. A clear that the register block's ``core_clk`` half owes
  wakes each of the six regions (``reset_wake``). A ready output is driven from a register inside
  its region, and a region takes a word only in a cycle in which its gate is open.

  The gate's clock pin is ahead of the flag registers by the depth of the tree below it. On
  signoff-8 the gate pins arrived at 0.689 to 0.786 ns and the core sinks at 2.248 to 2.649 ns at
  the slow corner, so the lead is 1.46 to 1.96 ns, and the enable path has about 8.695 + 0.689 -
  2.649 - 0.261 (uncertainty) - gate setup, or roughly 6.3 ns.

Row gates
  Every word of the ingress and slot-free FIFOs (``utmi_clk``, below the proxy gate of the port)
  and of the receive FIFO (``link_rx_clk``, below the receiver gate) is written on a row gate of its
  own, a ``clock_gate`` enabled by the word's write strobe with its test enable on ``scan_en``, in
  place of an enable multiplexer on every bit.
  The notice and transmit FIFOs are written in core regions that are shut in idle, where row gates
  lower only the full-load power. The notice FIFOs have them for their area, and the transmit FIFO
  has none unless the power budget leaves room for them (see Power).
  Synthesis gates only register banks outside ``core_clk`` by itself, so there the row gates would
  also remove the enable logic of every storage bit (:doc:`../runs/fifo_storage`).

Gates in the other domains
  ``utmi_clk``, ``link_rx_clk`` and ``hclk`` run without pause, and the logic on them waits for most
  of the time, so the proxies, the receiver's write side and the register block each have a gate of
  their own. Each is a ``clock_gate`` inside its unit, with its test enable on ``scan_en``. Unlike a
  regional gate, its enable is not registered once more in a controller. It is the OR of flags that
  are registers, or a short function of registers, on the free clock, and the cell latches it while
  the clock is low, so the gate passes the edge at the end of the cycle in which a flag is 1.
  Whatever must see an event while a gate is shut stays on the free clock: input and address-phase
  registers, synchronizers, the crossing halves' flags and the flag registers themselves.

  .. list-table::
     :header-rows: 1

     * - Gate
       - Behind it
       - Opened by
       - On the free clock
     * - ``u_proxyN.u_cg_proxy``, ``utmi_clk``
       - the whole proxy past its UTMI input registers (563 of 582 flops), and in its port slice
         the write sides of the ingress and slot-free FIFOs with their 36 row gates, the read
         pointers of the notice FIFO, ``cleared_q`` of ``u_sliceN_utmi_reset``, and port B of the
         prefetch macro with its capture register (1,683 flops in all)
       - the input registers of ``rx_active``, ``rx_valid`` and ``rx_error``, a ``line_state``
         change, a notice waiting, ``tunnel_in_reset``, a token on its way to its answer, a packet
         being sent, words waiting for a FIFO, and one more cycle after the last of these
       - UTMI input registers, ``line_state`` registers, the notice flag, the hold register, the
         slice's pointer synchronizers and its ``utmi_clk`` reset handshake flags
     * - ``u_receiver.u_cg_receiver``, ``link_rx_clk``
       - write pointer, 32 row gates and storage of the receive FIFO (1,100 flops)
       - an entry from the aligner (every word but idle and start words, and the error entry when
         the lock falls), and the clear of the write half's reset handshake
       - aligner, lock synchronizer, the write half's handshake flags and synchronizers
     * - ``u_reg_block.u_cg_bus``, ``hclk``
       - configuration, ``IRQ_STATUS``, ``IRQ_ENABLE``, counters, ``ahb_irq``, status copies,
         stages three and four of the event synchronizers and the event copies
         (``dst_binary_q``), the ``clk_bus`` flags of the two ``hclk`` handshake halves
       - the data phase of an AHB transfer, a status level that differs from its copy, a count
         from an event crossing, a difference between stages of an event synchronizer, a clear
         of either ``hclk`` handshake half, and one more cycle after the last of these
       - address-phase registers and ``hrdata``, the first two stages of every synchronizer, the
         two ``hclk`` handshake halves and the configuration handshake's source side

  The flop counts are those of synth-gates and synth-slice in :doc:`../runs/clock_gates`. Synthesis
  adds enable gates of its own below these three for banks with a write enable, as it does on the
  free clocks (``flow/synth.tcl``), so such a bank hangs on two gates in series, as do the FIFO
  rows. In idle, with no USB packet, no notice, no frame on the link and no bus transfer, none of
  the three passes an edge. The unit sections give the flags in full.

  The proxy gives its gated clock out as ``clk_gated``, and the top runs on it what only the proxy
  writes or reads in its slice. The FIFOs keep their pointer synchronizers on the free clock
  (``wr_sync_clk``, ``rd_sync_clk``), and the slice's reset half keeps its flags there, so a shut
  proxy still learns of notices and resets. Each transfer happens on an edge that the gate passes:

  - A push into the ingress or slot-free FIFO needs ``ingress_valid`` or ``free_valid``, and both
    are gate flags.
  - A pop from the notice FIFO needs ``notice_ready``, which is the gate's enable itself.
  - The clear of the slice's reset handshake is ``tunnel_in_reset``, which is a flag too, so the
    clear opens the gate as it does for the receiver. ``cleared_q`` of the reset half runs on the
    gated clock with the pointers that it reports on.
  - A prefetch read needs two edges, the one that ends the ``pref_read`` cycle (the macro reads)
    and the next (the capture register loads). ``pref_read`` and the read in flight are flags.

  A write side's ``wr_ready`` is registered on the gated clock and may be stale while the gate is
  shut. It is read only with ``ingress_valid`` or ``free_valid`` at 1, and then the edge before was
  open and updated it, so the proxy sees the same ``wr_ready`` as on a free clock.

  For the clock tree, port B of each prefetch macro now has its clock pin below a gate,
  ``u_proxyN.u_cg_proxy``, and the gated net runs from the proxy band up into the tunnel's slice,
  where the FIFO rows sit. ``flow/cts.tcl`` finds sinks through gates, as it does for the core_clk
  macro pins below the regional gates, but no tree has yet been built with these sinks.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - retransmit read to capture register
     - 6.6 ns clock to output, 5% OCV, setup and 0.261 ns of uncertainty leave about 1 ns of an 8.695 ns
       cycle, so the capture register sits at the macro pins and nothing else is on that path
   * - capture register to mux
     - one full cycle, about 1.2 mm of buffered wire
   * - gate enable
     - about 7 ns (above)
   * - CRC-32 over 32 bits
     - one cycle
   * - proxy response
     - at most 8 ``utmi_clk`` cycles from the last token byte to ``tx_valid``; the cycle table is
       in the proxy section
   * - core clock insertion
     - about 1.0 ns to the regional gates, 0.25 ns through a gate and 1.2 ns below it, within
       2.7 ns, with every sink between about 2.1 and 2.7 ns and skew within 0.6 ns (Clock trees,
       below)
   * - throughput
     - the mux moves one word per core cycle within a frame, so a 512-byte frame (134 words) leaves
       in 134 core cycles. The 100 MHz link drains 116.5 words meanwhile, and the 32-word transmit
       FIFO gains 17.5. A frame starts only with at least 18 free words, so it never pauses on the
       PCS, and ``frame_cycles`` is 134 ``link_tx_clk`` cycles. Back-to-back frames are paced by
       the link, one per 1,350 ns with the start word.
   * - link round trip
     - a far zone one hop away answers a frame in the H1 of its next frame, which takes effect
       after that frame's CRC word. With every FIFO at its deepest and a frame of the far end
       already under way, the round trip is three 135-word frames on the link (4,050 ns), two
       transmit FIFOs of 32 words (640 ns), two receive paths of about 130 ns with 28 words
       ahead in the receive FIFO (760 ns) and the grant and framer stages of both ends (130 ns).
       That is 5,580 ns, or 642 core cycles. Each full-length frame that the far end's mux sends
       ahead of the answer adds 155 cycles, and with all five of its sources busy there are
       seven, for about 1,730 cycles. The SerDes and the channel add their latency in both
       directions. ``REPLAY_TIMEOUT`` must exceed the round trip, and its reset value of 4,096
       leaves 20 us of it for the SerDes and the channel.

Power
-----

Idle standard-cell power must be at most 18% of full load at the typical corner, idle being every
tunnel idle with the links up and full load the testbench's sustained workload. Signoff-5 measured
26.46 mW in idle against 73.17 mW at full load, or 36.2%. Its breakdown by clock domain
(:doc:`../runs/power_breakdown`) shows that the regional gates already stop the core_clk regions,
and that nearly all of the idle figure is on clocks that never stop. Of the 17.7 mW of clock-tree
power in idle, 16.9 mW is in trees above every gate, and the reset handshakes of the crossings draw
6.1 mW with their share of those trees.

Budget
~~~~~~

Each domain has a budget for idle and for full load, in mW of standard-cell power at the typical
corner. The table below is the budget that was set after signoff-5, whose idle budgets add up to
11.9 mW, or 17.7% of the estimated full load. ``make power-ratio`` checks every domain against
``scripts/power_budget.toml`` and fails on any figure over its budget. Since the shared reset
handshakes that file holds the budget of Idle power after signoff-8, below.

.. list-table::
   :header-rows: 1

   * - Domain
     - Stays on in idle
     - Idle, signoff-5
     - Idle, estimate
     - Idle, budget
     - Full, signoff-5
     - Full, estimate
     - Full, budget
   * - core_clk trunk
     - trunk to the six gates and their clock pins, 270 synchronizer and flag registers, four reset
       handshakes
     - 5.78
     - 3.30
     - 3.4
     - 5.66
     - 3.18
     - 3.4
   * - core_clk ``tunnel0`` to ``tunnel3``
     - leakage
     - 0.004 each
     - 0.004 each
     - 0.02 each
     - 5.34 to 6.80
     - 5.34 to 6.80
     - 7.0 each
   * - core_clk ``link``
     - leakage
     - 0.006
     - 0.006
     - 0.02
     - 13.87
     - 13.87
     - 14.5
   * - core_clk ``regs``
     - leakage
     - 0.001
     - 0.001
     - 0.02
     - 2.63
     - 2.63
     - 2.8
   * - ``utmi_clk``
     - 60 input and line-state registers, crossing synchronizers, two reset handshakes, the four
       proxy gates
     - 13.28
     - 2.76
     - 2.9
     - 16.38
     - 14.58
     - 15.3
   * - ``link_tx_clk``
     - everything (85 registers, no gate)
     - 1.83
     - 1.83
     - 1.9
     - 2.90
     - 2.90
     - 3.0
   * - ``link_rx_clk``
     - aligner and idle filter (122 registers), one reset handshake, the receiver gate
     - 3.22
     - 2.73
     - 2.8
     - 5.34
     - 5.36
     - 5.6
   * - ``hclk``
     - 158 synchronizer registers, two reset handshakes, the register-block gate
     - 2.32
     - 0.70
     - 0.75
     - 2.30
     - 0.69
     - 0.8
   * - total
     -
     - 26.46
     - 11.34
     - 11.88
     - 73.17
     - 67.30
     - 73.4

The estimate starts from signoff-5's free-running sinks (registers, macro clock ports and gates
that nothing above them stops), each with its own power and an equal share of every tree buffer
above it. A sink that a planned gate stops in idle leaves with its share of the tree, while the
sinks that stay keep theirs, the trunk's included, and the six new gates add their own clock pins
(about 0.07 mW). At full load the proxy and receiver gates are taken as open, since the workload
keeps every port busy, and the register-block gate as closed, since the workload makes no AHB
transfer. The steps are:

.. list-table::
   :header-rows: 1

   * - Step
     - Idle (mW)
     - Full load (mW)
     - Ratio
   * - signoff-5, measured
     - 26.46
     - 73.17
     - 36.2%
   * - gates per proxy, for the receiver and for the register block, slot-free row gates
     - 19.53
     - 71.93
     - 27.2%
   * - one reset handshake per pair of domains in place of one per crossing half
     - 14.91
     - 67.30
     - 22.2%
   * - the proxy and receiver gates also clock what only they write or read
     - 11.34
     - 67.30
     - 16.9%

The planned gates alone leave 27.2%, because most of what stays on in idle is outside them. Sharing
the reset handshakes removes X = 4.6 mW at both loads, and (19.53 - X) / (71.93 - X) gives 22.2%.
The estimate reaches the target only because the proxy and receiver gates also clock the logic
that runs only for them. Behind each proxy gate are the prefetch read register and port B of the
prefetch macro, the ingress FIFO's write pointers and its 32 row gates, the write side of the
slot-free FIFO with its row gates and the read pointers of the notice FIFO (3.3 mW). Behind the
receiver gate are the 32 row gates of the receive FIFO (0.27 mW). That gives 16.9%, a margin of 1.1
points or 0.77 mW of idle power. Both are in the RTL (Clocking). What is left on the free
``utmi_clk`` is 392 flops and the four proxy gates, against 616 flops, 148 gates and the four port B
clock pins before (synth-slice in :doc:`../runs/clock_gates`). The ratio remains an estimate until
it is measured on a routed database.

The margin rests on the trees. The estimate takes the tree that is built for the sinks that stay
on to cost per sink what signoff-5's did. If the builder kept every buffer that now serves any of
them, trunks included, idle and full load would be 3.9 mW higher and the ratio 21.4%. The two link
trees cost five times per sink and MHz what the ``hclk`` tree does, and at ``hclk``'s cost they
would draw about 2.7 mW less, so the free-running trees are where margin can be found.

The ingress and receive FIFO row gates change nothing against signoff-5. Synthesis already infers
one gate per word there, so that storage has no enable logic left to remove. A gate written in the
RTL of a proxy has a side effect: the flow infers gates only on registers clocked from a unit's
clock port, so the 1,780 proxy registers behind signoff-5's 116 inferred gates would get enable
logic back (about 25,000 um2) and run whenever their proxy is busy (about 14 mW more at full load),
unless synthesis also infers gates behind the RTL gate.

Idle power after signoff-8
~~~~~~~~~~~~~~~~~~~~~~~~~~

Signoff-8 measured 10.481 mW in idle against 53.335 mW at full load, or 19.7%. Nearly all of the
idle figure is in cells that never stop, and each mW that leaves them leaves both figures, so the
ratio becomes (10.481 - x) / (53.335 - x). It reaches 18% at x = 1.07 mW and 17% at x = 1.70 mW.
We plan for at least 1.7 mW, so that the activity windows and the extraction of the next run do
not decide the result.

``scripts/power_causes.py`` groups every always-on instance of signoff-8 by cause
(:doc:`../runs/power_causes`). A register's row is its own power. The tree rows are the buffers
themselves, and the second column shares each free tree buffer among the registers below it.

.. list-table::
   :header-rows: 1

   * - Cause, idle, mW
     - ``core_clk``
     - ``utmi_clk``
     - ``link_rx_clk``
     - ``link_tx_clk``
     - ``hclk``
   * - leaf levels of the free trees
     - 1.695
     - 0.766
     - 0.501
     - 0.520
     - 0.442
   * - trunk and branch buffers, other tree cells
     - 0.442
     - 0.170
     -
     -
     -
   * - pads to the common window, between groups and for balance
     - 0.269
     - 0.171
     - 0.047
     - 0.037
     - 0.028
   * - synchronizer flops (with their tree share)
     - 1.244 (1.329)
     - 0.507 (0.467)
     - 0.009 (0.007)
     - 0.105 (0.090)
     - 0.346 (0.192)
   * - reset-handshake flops (with their tree share)
     - 0.941 (0.883)
     - 0.273 (0.242)
     - 0.066 (0.205)
     - 0.070 (0.181)
     - 0.350 (0.197)
   * - gate-enable flags and gate clock pins
     - 0.122
     - 0.036
     - 0.005
     -
     - 0.002
   * - AHB slave and register file
     -
     - 0.052
     -
     -
     - 0.099
   * - other free registers (UTMI inputs, aligner, PCS side)
     -
     - 0.168
     - 0.368
     - 0.337
     -

The reset handshakes are the one group that does no work in idle. There are 38 ``crossing_reset``
halves (19 pairs) with 494 flops, which draw 1.67 mW of their own and 1.40 mW of tree share (the
table's row also holds the four reset synchronizers). Thirteen pairs sit in the register block, one
for each event crossing and one for the configuration handshake, and four in the port slices, all
between the same pairs of clocks with the same resets.

Changes
  Each change below is judged from the cause table. A removed flop takes its own power and its
  share of the leaf level that drives it, since a leaf buffer goes once its loads have gone. The
  trunk, branch and pad buffers above the leaves still serve the gates and the registers that stay,
  so their share is not counted. The low figure counts the flops' own power only.

  .. list-table::
     :header-rows: 1

     * - Change
       - Flops off the free clocks
       - Removed, mW (low)
     * - one handshake pair for the four port slices (``u_slice_core_reset``,
         ``u_slice_utmi_reset``)
       - 81
       - 0.51 (0.31)
     * - one pair between ``core_clk`` and ``hclk`` in the register block for the eight event
         crossings from the core and the configuration handshake (``u_core_reset``,
         ``u_bus_core_reset``)
       - 184
       - 1.10 (0.67)
     * - one pair between ``utmi_clk`` and ``hclk`` for the four overflow crossings
         (``u_utmi_reset``, ``u_bus_utmi_reset``)
       - 72
       - 0.29 (0.18)
     * - the destination copies of the event crossings (``dst_binary_q``) behind ``u_cg_bus``
       - 36
       - 0.12 (0.08)
     * - stages three and four of the event synchronizers behind ``u_cg_bus``, which a difference
         between any two stages opens
       - 72
       - 0.24 (0.16)
     * - total
       - 445
       - 2.26 (1.40)

  With x = 2.26 mW the ratio is 8.22 / 51.08, or 16.1%, and with the low figure 9.08 / 51.94, or
  17.5%. The low figure assumes that no leaf buffer goes, which the tree builder's fanout of eight
  rules out, so we expect the first. The shared halves keep one ``cleared_q`` for each local clock.
  That puts ten on gated ``core_clk`` regions (four in the slice pair, six in the register block),
  four on the proxy clocks, two on ``clk_bus`` and one on ``hclk``, where there were 13 on ``hclk``.
  The event synchronizers keep four stages from ``src_gray`` to the count, so the crossing argument
  of Resets is unchanged.

Candidates left out
  - The later stages of the pointer synchronizers on ``core_clk`` (1.24 mW and 1.33 mW of tree
    share) could run on the regional gates and wake them from the second stage. A regional gate's
    enable is registered once more in ``clock_control``, so every wake from idle would take one
    more cycle, and the crossing argument of all seven FIFOs changes. It waits for an attempt of
    its own and is the largest lever left.
  - Pads to the common window are 0.28 mW over the five trees. A clock multiplexer at each root
    would add a cell to every functional clock path and a new ``shift`` path to every sink, for
    about an eighth of the planned saving. The pads between groups of one clock (0.2 mW) and for
    balance (0.07 mW) are needed in ``func`` as well.
  - Smaller leaf drivers saved about 0.8 mW on signoff-7's trial but added pads and 40 ps of clock
    edge time, and the changes above remove leaves as well.
  - The gate-enable flags (0.14 mW, and 0.02 mW of gate clock pins) open the gates, so they cannot
    sit behind them. The AHB address phase is 0.007 mW. Every other ``hclk`` register of the
    register file is behind ``u_cg_bus`` already.
  - ``core_clk`` has no free register other than synchronizers, handshake halves and gate flags.
    None of them changes only while its region's gate is open, except the handshake halves that
    the changes remove. What stays free on ``core_clk`` is about 325 flops, against 455 today:
    246 synchronizer flops (240 of the FIFO pointers, 4 of the configuration request, 2 of the
    link state), four handshake halves with about 51 flops (transmit FIFO, receive FIFO, slices,
    register block), 2 reset synchronizer flops and 22 gate flags (13 in ``clock_control``, 9
    ``rd_wake``).

Gate wakes
  While a shared ``core_clk`` half's ``clear`` is high, it raises ``wake`` for each local clock
  whose last edge did not clear. The slice pair's wakes go to the tunnels as before
  (``core_reset_wake``). The register block's ``core_clk`` half wakes the four tunnels, the link
  region and the register region (``reset_wake``). The per-crossing halves had no wake, and a
  source counter was cleared only when its region next ran for another reason. The transmit FIFO's
  ``core_clk`` half now wakes the link region as well, so a ``link_tx_rst_n`` in idle no longer
  leaves ``free_words`` at 0 until a tunnel asks to send. ``u_cg_bus`` also stays open
  while either ``hclk`` half clears, so that ``dst_binary_q`` clears under a block on the same edge
  as on a free clock, and it opens on a difference between stages of an event synchronizer. Both
  flags are functions of registers, so the gated copies pass exactly the edges that a free clock
  would. After scan shift, ``cleared_q`` and the
  later synchronizer stages hold scan data, so the chip applies every reset before ``func``, as it
  must for every other register.

  The register block's gate gets about 110 more sinks and the free ``hclk`` tree fewer. ``hclk``
  insertion was 2.670 ns on signoff-8 against 2.7, so the clock tree stage must show it again.

Budget after the change
  The changes move power between domains, so the budget is set again from the global-route
  estimate of the changed design (:doc:`../runs/power_recovery`). The ``core_clk`` trunk keeps its
  trunk, branches and pointer synchronizers and stays above its old allocation of 3.4 mW, while
  every other free domain comes well under its own. The idle budgets now add up to 10.13 mW against
  11.88 before. Full-load budgets stay as they were but for the ``core_clk`` trunk.

  .. list-table::
     :header-rows: 1

     * - Domain
       - Idle, signoff-8
       - Idle, estimate at global route
       - Idle, budget
       - Full, estimate at global route
       - Full, budget
     * - ``core_clk`` trunk and free flops
       - 4.714
       - 4.088
       - 4.3
       - 3.978
       - 4.2
     * - ``core_clk`` regions, each
       - 0.001 to 0.006
       - 0.001 to 0.006
       - 0.02
       - 2.39 to 12.20
       - 7.0, link 14.5, regs 2.8
     * - ``utmi_clk``
       - 2.156
       - 2.005
       - 2.3
       - 9.595
       - 15.3
     * - ``link_rx_clk``
       - 1.254
       - 1.199
       - 1.5
       - 3.413
       - 5.6
     * - ``link_tx_clk``
       - 1.070
       - 1.100
       - 1.3
       - 1.357
       - 3.0
     * - ``hclk``
       - 1.268
       - 0.500
       - 0.6
       - 0.599
       - 0.8
     * - total
       - 10.482
       - 8.911
       - 10.13
       - 53.131
       -

  The next lever on the ``core_clk`` trunk is the split of the pointer synchronizers (Candidates
  left out, above).

Row gates on the transmit and notice FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit FIFO and the four notice FIFOs are core_clk storage behind gates that are shut in
idle. Row gates there lower only the full-load figure and remove the storage's enable logic.

.. list-table::
   :header-rows: 1

   * - Row gates
     - Full load
     - Standard-cell area
     - Ratio at 11.34 mW idle
   * - none
     - 67.3 mW
     -
     - 16.9%
   * - notice FIFOs, 16 gates for 400 registers
     - 2.2 mW less
     - 6,100 um2 less (0.15 points)
     - 17.4%
   * - transmit FIFO, 32 gates for 1,056 registers
     - 5.5 mW less
     - 16,300 um2 less (0.40 points)
     - 18.4%
   * - both
     - 7.7 mW less
     - 22,300 um2 less (0.55 points)
     - 19.0%

The notice FIFO gates are made and the transmit FIFO gates are not. The transmit FIFO gates alone
take the estimate over 18%. The floorplan must come down from 57.74% to 57%, and with the shared
reset halves of the port slices and fewer read-select copies synthesis (synth-5) still placed at
57.11%, so the 6,100 um2 of the notice FIFO gates are needed, at 0.5 points of the estimated ratio.
The transmit FIFO gates will be made only once a measured run after the gating leaves room for
them, that is idle power at most 18% of the full load less 5.5 mW.

Floorplan
---------

The outline follows from the second synthesis (:doc:`../runs/synthesis_size`). With every flop a scan
flop the standard cells take 1,345,877 um2 and the eight macros 921,480 um2. At the required 56%
utilization the core needs 4,048,852 um2. With a 10 um margin on each side and a 3:2 outline,
(1.5 h - 20)(h - 20) = 4,048,852 gives a die of 2489.76 x 1659.84 um (4.13 mm2), rounded to the
routing pitches. This outline is fixed in ``flow/floorplan.tcl`` and never grows.

The RTL was frozen at commit 63b2133, with the die outline above: 2489.76 x 1659.84 um, or
4,132,603 um2. The frozen RTL synthesizes to 61,571 cells and 1,412,565 um2 of standard cells with
scan flops, which is 57.63% of the core at floorplan. Any later RTL change needs a reason from a
report, a review or a failing test, and is recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - north band
     - 77 um high
     - register block, through path slices, pins of ``ahb_``, ``hclk``, ``core_clk``, resets and test
   * - south band
     - 175 um high
     - the four proxies, each over its UTMI pin group
   * - west corridor
     - 60 um wide
     - wiring from ``thru_`` and the west ends of the streets
   * - tunnel slices
     - 940 x 692 um, two rows of two
     - the two-port prefetch macro at the top with its pins down (R0), the single-port retransmit
       macro at the bottom right mirrored (MX) with its pins up, and a street of 241 um between
       them for the tunnel logic and the capture rows
   * - trunk channel
     - 110 um wide, between the slice columns
     - the ``core_clk`` trunk and the wires from the proxies to tunnels 2 and 3
   * - link unit
     - 420 um wide, east
     - mux, framer and receiver, next to the PCS pins

Slice and band sizes are derived in the script from the units' synthesized areas, at 40% density in
the north band and 50% in the south band. Every macro has a 10 um keep-out. The six regional gates
are placed fixed at the street centres, the link unit centre and the north band centre before
global placement. Unit fences guide global placement and are removed before legalization. A
tunnel's fence holds its two macros as fixed members, so that the placer spreads the tunnel over the
free rows only. Legalization keeps one free site on each side of every ingress FIFO cell.

The grid has Metal1 rails, Metal5 straps across the macros' Metal4 supply pins (2 um wide at a
16.8 um pitch) and TopMetal1 straps over the whole block (2.46 um at a 65.6 um pitch), which are
also the block's supply pins. The block draws nothing on TopMetal2. Signals route on Metal2 to
Metal5.

Test
----

Full scan covers every flop. In ``shift`` the test clock drives all five clock ports, ``test_mode``
holds the four synchronized resets inactive through ``reset_sync``, and ``scan_en`` opens every
clock gate. ``hreset_n`` is not blocked by ``test_mode``, so the chip holds it at 1 in shift and
capture.
Ten chains each stay inside one clock domain: five in ``core_clk``, two in ``utmi_clk`` and one each
in ``link_tx_clk``, ``link_rx_clk`` and ``hclk``. No chain ends on a synchronizer's first stage. The
chains are stitched by location after global placement. In the RTL, ``scan_in`` is unread and
``scan_out`` is driven low, and the flow rewires them.
