tunnel
------

A tunnel is one end of the link protocol for one USB port. It turns the OUT and SETUP packets of
its proxy into DATA frames, keeps each frame until the peer acknowledges it, and replays from the
oldest unacknowledged frame when the replay timer runs out or a NAK arrives. In the other direction
it takes the frames that the receiver routes to it, writes new IN data into a free prefetch slot and
tells the proxy when the slot is full. CONTROL, RESYNC and RESYNC_ACK frames carry the counts and
the resynchronization, and a bus reset on the port restarts the tunnel. The tunnel also passes
every credit that the peer grants on to the proxy, which accepts OUT and PING from the host only
with a credit of its class in hand. There are four tunnels (``u_tunnel0`` to ``u_tunnel3``), each on
the gated clock of its own ``u_cg_tunnelN``.

.. list-table:: Modules of the tunnel
   :header-rows: 1

   * - Module
     - Function
   * - ``tunnel``
     - joins the blocks, orders the notices to the proxy, catches a proxy reset, forms ``busy``
   * - ``tunnel_ingress``
     - reads the ingress FIFO, writes payload words into the ring, commits a frame at its trailer,
       drops packets up to the flush mark
   * - ``tunnel_transmit``
     - frame table, sequence and acknowledgment pointers, choice of the next frame, header words,
       ring reads and the ring's single port
   * - ``tunnel_receive``
     - header capture, sequence check, slot choice, prefetch writes, slot states, slot-free notices
   * - ``tunnel_link_state``
     - resynchronization, counts, owed flags, the timer, the credits told to the proxy and the drain

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - gated core clock from ``u_cg_tunnelN``, core reset
   * - ``in_valid``, ``in_data[31:0]``, ``in_last``, ``in_ready``
     - in, in, in, out
     - read side of the ingress FIFO, ``in_last`` marks the trailer
   * - ``free_valid``, ``free_slot[1:0]``, ``free_ready``
     - in, in, out
     - read side of the slot-free FIFO, ``free_ready`` is low only in the cycle in which an accepted
       frame takes effect
   * - ``notice_valid``, ``notice_data[25:0]``, ``notice_ready``
     - out, out, in
     - write side of the notice FIFO, from registers
   * - ``retx_enable``, ``retx_write``, ``retx_addr[8:0]``, ``retx_wdata[31:0]``, ``retx_rdata[31:0]``
     - out, out, out, out, in
     - retransmit ring (``sram_sp_512x32``), every input from a register
   * - ``pref_write``, ``pref_addr[8:0]``, ``pref_wdata[31:0]``
     - out
     - port A of the prefetch buffer, from registers
   * - ``tx_request``, ``tx_length[7:0]``, ``tx_grant``
     - out, out, in
     - a frame is ready, its length in words without the CRC, start it
   * - ``tx_valid``, ``tx_data[31:0]``, ``tx_last``
     - out
     - frame words, from registers
   * - ``rx_valid``, ``rx_data[31:0]``, ``rx_first``, ``rx_tunnel[1:0]``, ``rx_end``, ``rx_crc_ok``
     - in
     - the receiver's shared bus
   * - ``replay_timeout[15:0]``, ``enable``, ``far_hop[3:0]``, ``link_up``
     - in
     - configuration (``far_hop`` is ``CTRL.FAR_HOP``) and the synchronized link state
   * - ``proxy_in_reset``
     - in
     - synchronized level on ``core_clk``, high while the ingress FIFO's utmi side is in reset or
       clearing (see Proxy reset)
   * - ``busy``
     - out
     - registered, high while the tunnel has work (see Clock gating)
   * - ``up``
     - out
     - the tunnel is in state UP
   * - ``replay_started``
     - out
     - one-cycle pulse when a replay starts

The parameter ``TUNNEL`` (0 to 3) is the value of the H0 tunnel field that the tunnel sends and
accepts. ``EP_CONTEXTS`` is the proxy's number of endpoint contexts, which sets the size of the
SETUP table. The tunnel has no ``clk_free`` port, because nothing in it needs an ungated clock.

OUT packets and the ring
~~~~~~~~~~~~~~~~~~~~~~~~

Payload words go into the 512-word ring at consecutive addresses, wrapping at 512, as they leave
the ingress FIFO. The ring holds payload only. The five header words of a DATA frame are built from
the frame table when the frame is sent, so a packet needs no reserved words and no header writes,
and the H1 counts never pass through the ring. A good trailer commits the packet as the newest
entry of the frame table, with the next sequence number. A trailer with BAD set, or a packet that
began while ``enable`` was low, is dropped, and the write address goes back to the start of the
packet. Packets keep coming in while the link is down, because no FLUSH follows a link loss.

.. list-table:: Frame table entry (four entries, index = sequence number mod 4)
   :header-rows: 1

   * - Field
     - Source
   * - start address in the ring
     - write address of the first payload word
   * - context index
     - trailer bits 16:12, returned in the OUT_ACK notice
   * - address, endpoint, toggle, kind, byte count
     - trailer, sent in H2. The class is 1 for endpoint 0 and 0 otherwise, and the length in
       words is the byte count rounded up

The proxy counts a packet as outstanding from the moment it accepts it until it has processed the
packet's OUT_ACK notice, and it has at most four outstanding (``OUT_QUEUE_ENTRIES``), no more than
three of them OUT. A table entry is freed earlier, when the OUT_ACK notice is loaded, so the four
entries always have room for the proxy's packets. A new packet starts into the ring only while an
entry is free and otherwise waits in the ingress FIFO, which happens only behind the frames of a
proxy that was reset. A flush or bus reset mark commits nothing and is taken even while every entry
is in use, for example when the host resets the bus while four packets wait for their
acknowledgment. At most four packets of at most 128 words are therefore in the ring, which fill it
exactly and never overwrite a live frame. This relies on the proxy writing at most 128 payload words
per packet, which its packer ensures by taking no byte past the 512th.

The ring has one port. A read for a frame being sent always wins, and a payload word waits in a
one-word buffer of ``tunnel_ingress`` until a cycle without a read. The trailer leaves the buffer
only after the last payload word has been written, so a committed frame is complete in the ring.
The ingress FIFO's 32 entries cover a frame's 128 read cycles at the USB rate of about one word
every eight core cycles.

Sending
~~~~~~~

When nothing is being sent, the tunnel picks the next frame in this order and raises
``tx_request`` with the frame's ``tx_length``:

.. list-table::
   :header-rows: 1

   * - Priority
     - Frame
     - Condition
   * - 1
     - RESYNC
     - owed (RESYNCING, first time after the quiet wait, then at every timer expiry)
   * - 2
     - RESYNC_ACK
     - owed (a RESYNC was received)
   * - 3
     - CONTROL with NAK set
     - UP and a NAK or a probe is owed
   * - 4
     - DATA
     - UP, not holding, a frame at the send pointer, and either a replay or a credit of its class
   * - 5
     - CONTROL
     - UP and an acknowledgment or credit is owed

Nothing is requested while ``enable`` is low. Once raised, ``tx_request`` stays high and
``tx_length`` holds until ``tx_grant``, and the frame is fixed, with two exceptions that are
checked when the registered grant takes effect:

* After a restart since the request, a RESYNC_ACK is sent instead, since every state of the peer
  either expects or drops it.
* A DATA frame that is no longer at the send pointer (an ack freed it, or a replay went back past
  it) is replaced by a CONTROL frame, so that DATA frames always leave in sequence order.

The frame actually sent can therefore be shorter than ``tx_length``, never longer, and the mux must
end it on ``tx_last``. A ``tx_grant`` while ``tx_request`` is low is ignored.

``tx_grant`` comes from the link region across the floorplan, so it is registered before it is
used, and the frame starts one cycle later.

.. list-table:: Word timing after ``tx_grant`` in cycle g (frame of L payload words)
   :header-rows: 1

   * - Cycle
     - ``tx_data``
     - Notes
   * - g + 2
     - H0
     - type, hop (``far_hop``), tunnel, NAK, class, bus reset flag (RESYNC only), L
   * - g + 3
     - H1
     - seq (0 except DATA), then ack, general credit and endpoint-0 credit as they are in cycle g + 2
   * - g + 4
     - H2
     - DATA only, else 0
   * - g + 5, g + 6
     - H3, H4
     - 0
   * - g + 7 to g + 6 + L
     - payload
     - ring read requested three cycles earlier
   * - g + 6 + L
     - ``tx_last`` high
     - on H4 (cycle g + 6) when L = 0

``tx_valid`` is high from g + 2 to the ``tx_last`` cycle without a gap. The next request can rise
in the cycle after ``tx_last``. Ring reads are issued from cycle g + 3 at one word per cycle, which
covers the two-cycle SRAM latency and one register before ``tx_data``. The counts in H1 are taken
from flops, and the payload goes from the wrapper's capture register through one multiplexer into
``tx_data``.

A DATA frame at the highest sequence number sent so far is new and uses one credit of its class. A
replay uses none. The proxy holds a credit for every OUT packet it writes, but it accepts a SETUP
without one, so an endpoint-0 frame can wait here for the peer's credit, and the frames behind it
wait with it. While it waits, its class counts as starved and the timer probes the peer (Link
state).
Sending a DATA or CONTROL frame clears the owed acknowledgment and credit, and a CONTROL frame also
clears the owed NAK and probe. An event that sets one of these flags in the same cycle
wins, so the next frame carries it.

Received frames
~~~~~~~~~~~~~~~

Every bus input is registered first, because the bus crosses the floorplan from the link region.
Bus cycles with ``rx_tunnel`` equal to ``TUNNEL`` are taken, the rest are ignored. A frame opens on
an H0 with ``rx_first`` while ``enable`` is high, also with the link down, since the receive FIFO
can still hold frames from before the loss. Each following word is handled in the cycle
after it is on the bus, with no backpressure. ``rx_valid`` may drop between words. The frame closes
on ``rx_end``, and a word in the ``rx_end`` cycle is not used.

At H1 the sequence number is compared with ``rx_expected``. An in-sequence DATA frame in state UP
gets a slot at once: slot 0 for class 1, else the lowest free slot of 1 to 3. If that slot is full
the frame is not taken. H2 goes into the slot's notice fields, and payload word i is presented to
port A at address ``slot*128 + i`` two cycles after it is on the bus.

The header takes effect two cycles after ``rx_end``, and only with ``rx_crc_ok``. In the same cycle
the slot of an accepted frame becomes full and its SLOT_FILL notice is queued. A bad CRC leaves
the slot free, and its partial data is overwritten by the next frame.

.. list-table::
   :header-rows: 1

   * - Frame
     - In RESYNCING
     - In UP
   * - RESYNC
     - restart with the peer's counts taken, RESYNC_ACK and CONTROL owed
     - restart with the peer's counts taken, RESYNC_ACK and CONTROL owed
   * - RESYNC_ACK
     - UP, the peer's counts taken and CONTROL owed, if the quiet wait is over, else dropped
     - dropped
   * - CONTROL
     - dropped
     - hold cleared, ack, credits and NAK taken
   * - DATA, seq = ``rx_expected``
     - dropped
     - as CONTROL, and ``rx_expected`` + 1 and ack owed if a slot took it
   * - DATA, seq behind (``rx_expected`` - seq in 1 to 128)
     - dropped
     - as CONTROL, dropped, ack owed
   * - DATA, seq ahead
     - dropped
     - as CONTROL, dropped, NAK owed

An accepted IN frame can be a stale answer, one that the far device gave to a control transfer
that the host has since replaced with a new SETUP, on endpoint 0 or on any other control endpoint.
The peer acknowledges a SETUP before it answers it, and it puts into H3[7:0] of each DATA frame its
acknowledgment count at the time it built the frame, which a replay keeps. We keep a table of
``EP_CONTEXTS`` / 2 entries, rounded up, each with the address, endpoint and sequence number of
the latest SETUP frame to one control endpoint. A committed SETUP updates the entry of its address
and endpoint, or else takes a free entry, or else the entry with the oldest SETUP.

The size comes from the proxy's contexts. A control endpoint that takes SETUPs holds at least two
of them, the OUT context of its SETUPs and the IN context that its first SETUP allocates, and
contexts are only freed by a bus reset, which restarts the tunnel, or by a proxy reset. Between
resets a proxy therefore never has more such endpoints than the table has entries. An entry that
can still match is only replaced after a proxy reset, while the entries of the earlier contexts
are kept. A record in each endpoint context would be on the proxy's clock, while the check must be
made here as the frame arrives.

The check is made when H3 arrives, against the address and endpoint of H2, which are kept in
``in_address`` and ``in_endpoint`` for the frame. An IN frame of either class is stale when its
address and endpoint have an entry with a sequence number at or after H3 (the difference, modulo
256, is below 128), and also when a SETUP to its endpoint is committed between H3 and the cycle in
which the frame takes effect. A stale frame is accepted on the link as usual (``rx_expected`` moves
and an ack is owed), but its slot stays free, no SLOT_FILL is queued and the credit of its class
goes back to the granted count at once.

Take a SETUP to (5, 3) sent as frame 7. An IN frame for (5, 3) with H3 7 was built before the peer
took frame 7 and is dropped, even when a replay of it carries ack 8 in H1. The next IN frame for
(5, 3) has H3 8 or more, answers our SETUP and fills a general slot.

The peer builds its frames in sequence order, so once an accepted frame has an H3 beyond an entry,
no later frame can match that entry. Such entries are always the oldest ones, and they are the
first to be replaced, so they need no retire of their own. The oldest entry is retired when
``next_seq`` is 128 past it. H3 never passes ``next_seq``, so up to that point an answer built
after the SETUP always has an H3 beyond the entry, and a control transfer with many OUT packets in
its data stage cannot wrap the sequence numbers and make its own status answer look stale. A
restart clears the table, and a proxy reset leaves it.

An ack A sets the acknowledged pointer to A, and every frame before A is freed and gets an OUT_ACK
notice. If the send pointer is behind A it moves to A, so acknowledged frames are not replayed.
Credit fields are taken as they are, since the link keeps frames in order and every frame carries
its sender's current counts.

A NAK moves the send pointer back to the acknowledged pointer and starts a replay, unless a replay
is already under way. A NAK that finds nothing unacknowledged, after the ack of its own frame, owes
a CONTROL frame instead, which answers the peer's probe with our current counts. A replay is under
way from its start until every frame that had been sent at that time is acknowledged. A NAK in that
time was made before the peer saw the replayed frames, and obeying it would send them twice in a
row. A frame lost during a replay is therefore recovered by the replay timer.

We send a NAK once for each gap. An ahead frame owes a NAK unless one has been sent since
``rx_expected`` last moved, and an accepted frame clears both the owed NAK and that record. The
NAK that was owed when the gap filled is no longer sent, because its ack would point at frames
already on their way.

Slot record
~~~~~~~~~~~

``slot_full`` records which slots hold data that the proxy has not yet given back, from the cycle a
frame fills a slot to the proxy's slot-free notice for it. A slot-free notice for a full slot
empties it and adds one to the granted count of its class (slot 0 endpoint 0, slots 1 to 3
general), which owes a credit. A notice for a slot that is not full is dropped.

The record is kept across a restart, because the proxy keeps a slot whose data may have reached the
host and frees it only after the host has acknowledged it, or writes a slot-free notice for it at
the FLUSH. A restart empties only the slots whose SLOT_FILL notice had not been loaded, since the
proxy never learns of those. The granted counts then start at the free slots of the record, so
after a restart with slot 0 and slot 2 full the tunnel grants 2 general credits and no endpoint-0
credit, and each later slot-free notice adds one.

After reset the record has every slot full and the granted counts are 0. The proxy writes a
slot-free notice for each of its empty slots once its reset or ``tunnel_in_reset`` has ended, and
each of them frees a slot and grants its credit. A proxy reset works the same way (see Proxy reset).

Link state
~~~~~~~~~~

.. list-table:: State registers
   :header-rows: 1

   * - Register
     - Reset and restart value
     - Meaning
   * - ``up``
     - 0
     - 0 RESYNCING, 1 UP. A received RESYNC leaves it as it is
   * - ``quiet``
     - 0
     - the quiet wait is over, so RESYNC may be sent and RESYNC_ACK accepted
   * - ``hold``
     - 1
     - no DATA frame is sent until a CONTROL or DATA frame arrives in UP
   * - ``rx_expected``
     - 0
     - next sequence number expected from the peer
   * - granted general, endpoint 0
     - 0, 0 after reset, the free slots of the record after a restart
     - credits granted to the peer, sent in H1
   * - peer general, endpoint 0
     - 0, 0, or the counts of the RESYNC that restarts us
     - credits granted by the peer, from the H1 of its RESYNC, RESYNC_ACK, CONTROL and DATA frames
   * - used general, endpoint 0
     - 0, 0
     - new DATA frames sent per class. A class has credit while peer is ahead of used
   * - sequence pointers
     - 0
     - acknowledged, send, highest sent, next free, next OUT_ACK notice
   * - told general, endpoint 0
     - 0, 0
     - credits passed to the proxy in CREDIT notices
   * - queued general, endpoint 0
     - 0, 0
     - packets committed to the frame table per class
   * - awaiting mark
     - 0
     - a FLUSH notice went out and its flush mark has not arrived
   * - bus reset pending
     - 0 after reset, kept by other restarts
     - our RESYNC carries the bus reset flag, from a bus reset mark until the RESYNC_ACK

A restart clears the counts (the granted counts start at the free slots of the record), the frame
table, the SLOT_FILL notices not yet loaded with their slots, and the owed acknowledgment, credit,
NAK and probe, sets ``hold``, owes a FLUSH notice and starts the ingress drain. Its sources are
reset, a rising edge of ``enable``, a bus reset mark from the proxy and a received RESYNC. An
``enable`` rise or a bus reset mark also sets RESYNCING, clears ``quiet`` and drops an owed RESYNC
or RESYNC_ACK, while a received RESYNC owes a RESYNC_ACK and a CONTROL frame and keeps the state.
The CONTROL goes out once we are UP and ends the peer's hold without a probe. An ``enable`` rise in
the same cycle as a received RESYNC acts as an ``enable`` rise.

A rising edge of ``link_up`` while ``enable`` is high is not a restart. If the tunnel is UP and not
restarting in that cycle, it owes a probe, so a CONTROL frame with NAK set goes out as soon as the
transmitter is free. Every count, the frame table and the slots are kept. While ``link_up`` is low
the tunnel works as usual, because to the protocol the outage is only a run of lost frames.
``clock_control`` wakes every tunnel on any change of ``link_up``, so a tunnel with its gate closed
still sees the edge.

One 16-bit timer serves three purposes, chosen by state. It restarts from 0 whenever its purpose
changes, on every restart, on every DATA frame sent, on every acknowledgment that moves the
acknowledged pointer, and after every expiry. It expires when it equals ``replay_timeout``, so the
period is ``replay_timeout`` + 1 cycles. Because a DATA frame restarts it, a replay starts only when
no DATA frame has been sent for that long, so no frame is replayed sooner than ``replay_timeout``
cycles after it was last sent unless a NAK asks for it.

.. list-table:: Timer
   :header-rows: 1

   * - State
     - Purpose
     - On expiry
   * - ``enable`` low
     - stopped
     -
   * - RESYNCING
     - quiet wait, then RESYNC repeat
     - ``quiet`` set and RESYNC owed
   * - UP, a sent frame is unacknowledged
     - replay
     - send pointer back to the oldest unacknowledged frame, replay under way, ``replay_started``
   * - UP, nothing unacknowledged, held with a committed frame, or a class starved
     - probe
     - probe owed, so a CONTROL frame with NAK set goes out
   * - UP, otherwise
     - stopped
     -

The counts run modulo 256. A class is starved when the queued count of the class has reached the
peer's granted count, so the proxy has no credit left for it. The proxy queues a SETUP without a
credit, so in the endpoint-0 class the queued and told counts can pass the peer's count by up to
four, and these two differences are read as signed. Every other count stays at or behind the count
it is compared with, because a new frame waits for credit and the proxy queues OUT only with a
credit in hand, so an equality compare is enough there. The quiet wait makes sure that a RESYNC_ACK
that answers a RESYNC from before the restart has arrived and been dropped before our first RESYNC
goes out.

The probe repairs a lost CONTROL frame from the side that has work. If the CONTROL that would end
our hold is lost, our waiting DATA frame makes us probe, and the peer answers the NAK with a CONTROL
frame. If the CONTROL that returns a credit is lost, our proxy refuses every packet of that class,
so no frame shows the need, and we probe because the class is starved. A starved tunnel keeps its
clock running until the peer's host frees a slot. An idle tunnel with credit in both classes stops
its timer, so every tunnel gate can close while the links are up and no data is waiting.

Notices
~~~~~~~

Notices are loaded into the ``notice_data`` register whenever it is empty or taken, FLUSH first,
then OUT_ACK in sequence order, then SLOT_FILL in the order the slots were filled, then CREDIT
(endpoint 0 before general). Nothing but the FLUSH leaves while a FLUSH is owed. A restart drops
the OUT_ACK and SLOT_FILL notices not yet loaded, because the FLUSH behind them clears the same
state in the proxy, and it empties the slots of the SLOT_FILL notices that it drops.

.. list-table::
   :header-rows: 1

   * - Notice
     - Bits 25:24
     - Other fields
   * - SLOT_FILL
     - 0
     - 23:22 slot, 21:15 address, 14:11 endpoint, 10 toggle, 9:0 byte count, from the frame's H2
   * - OUT_ACK
     - 1
     - 15:11 context index
   * - FLUSH
     - 2
     - none
   * - CREDIT
     - 3
     - 22 class (1 endpoint 0, 0 general)

Credits for the proxy
~~~~~~~~~~~~~~~~~~~~~

We send one CREDIT notice for each credit of the peer, so the proxy can refuse packets that would
have to wait for credit in the ring. The told count of a class goes up by one with each CREDIT
notice loaded, and a notice is owed while the peer's granted count is ahead of it. A restart sets
the told counts to 0 and takes the peer's counts from its RESYNC or RESYNC_ACK (0 until then), so
the proxy gets its first CREDIT notices after the FLUSH, once the resynchronization is done, and
each later increase of the peer's H1 counts gives one more notice per step. The proxy spends a
credit for every packet it queues, a SETUP included, and we count the packets committed to the frame
table per class, so the proxy's credit plus the packets still in the ingress FIFO always equals told
minus queued. The proxy's endpoint-0 credit can therefore be below zero, and told can then be ahead
of the peer's count after a proxy reset (below), in which case no notice is owed until the peer's
count has passed it.

Flush and the ingress drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packets that are in the ingress FIFO at a flush were accepted by a proxy that has since forgotten
them, so they must not become frames. The proxy writes a flush mark (a trailer of kind
``KIND_FLUSH_MARK``, every other bit 0) when it takes a FLUSH notice, behind the trailer of any
packet it was writing, and also when its ``tunnel_in_reset`` falls. The order in the ingress FIFO
is therefore FLUSH notice taken, then the mark, then new packets.

The tunnel drains from the cycle of the restart (or of a proxy reset) until the mark that answers
its FLUSH notice. While draining it pops every word, writes nothing into the ring and commits
nothing, and a packet that was open when the drain began is dropped at its trailer. The drain ends
on the first mark popped after the FLUSH notice was loaded. Only one FLUSH is out at a time: if a
restart comes while we still wait for a mark, the next FLUSH is held back until that mark
arrives, because the packets between the two marks belong to the flushed proxy as well. A mark
that arrives when no FLUSH is out, for example the one written after a proxy reset, is dropped.
Every packet ahead of a mark was accepted before the proxy took the FLUSH that the mark answers,
so that FLUSH has already cleared it in the proxy, and no packet that the proxy still counts as
queued is ever drained.

Bus reset
~~~~~~~~~

When the host resets the bus of our port, the proxy clears its contexts and writes a bus reset mark
into the ingress FIFO, a single trailer word of kind ``KIND_BUS_RESET`` with every other bit 0. The
tunnel pops it in any state, also during a drain or with the frame table full, and restarts one
cycle later as for an ``enable`` rise. Every queued packet is discarded with the frame table, a
FLUSH goes to the proxy, and after the quiet wait our RESYNCs carry the bus reset flag (H0[19])
until a RESYNC_ACK arrives. The far zone then returns the devices behind the tunnel to their default
state. The flag survives a restart by a received RESYNC or by ``enable``, so it still reaches the
far zone, and only a core reset clears it. Frames from the peer that come before the RESYNC_ACK are
dropped as after any restart, so no IN data from before the bus reset fills a slot afterwards. With
``enable`` low the restart and the FLUSH happen at once, and the RESYNC waits for ``enable``.

Proxy reset
~~~~~~~~~~~

A reset on the utmi side empties the ingress, notice and slot-free FIFOs at both ends, and the
proxy forgets its contexts, slots and credits. ``proxy_in_reset`` comes from the core half of the
port slice's reset handshake (``u_sliceN_core_reset``), which the three FIFOs share, on the ungated
core clock. It wakes our gate, and it stays high until the FIFOs' core sides have cleared their
pointers on our clock and the utmi side has seen that, so we always take it on at least one edge,
after which ``busy`` keeps our gate open. It acts
for at least three cycles and as long as the reset lasts, and in every such cycle the tunnel:

* marks every prefetch slot full, and marks each slot that was free as having its credit with the
  peer already (``credit_out``),
* takes no frame that is still arriving (it is not acknowledged, and the peer sends it again),
* drops the SLOT_FILL notices not yet loaded and empties the notice register, so a slot filled
  in one of these cycles stays full without a notice,
* marks every frame in the table silent, so it is acknowledged on the link but gives no OUT_ACK,
* sets the told counts to the queued counts, so the proxy is told again of every credit not taken
  by a frame in the table,
* owes a FLUSH and drains the ingress FIFO.

When the flag has fallen, the FLUSH goes out, then the CREDIT notices. The link state, the frame
table and the sequence numbers are kept. The proxy then writes a slot-free notice for each of its
four slots, which are all empty. The notice for a slot with ``credit_out`` empties it without a
credit, because the peer holds that credit already, and the notice for a slot that held data
empties it and grants its credit again. Until its notice arrives no frame can fill a slot, so a
notice written before the reset ended never meets data filled after it. The flush mark that the
proxy writes when its reset ends also wakes our clock, which is how a tunnel whose gate was closed
learns of the reset. A restart clears ``credit_out``, because the peer's credits start afresh.

Clock gating
~~~~~~~~~~~~

``busy`` is the registered OR of: ingress or slot-free FIFO not empty, a word in the ingress
buffer, a frame requested, chosen or being sent, a notice owed or in the notice register (FLUSH,
OUT_ACK, SLOT_FILL or CREDIT), the timer running, a frame being received or its header about to
take effect, and the synchronized proxy reset flag. It is 1 during reset. ``tx_request`` is high
only while ``busy`` is, so it holds low while the clock is stopped. An UP tunnel with nothing
unacknowledged, nothing waiting and credit in both classes has ``busy`` low.

Same-cycle events
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Events in one cycle
     - Outcome
   * - ack moves, or a DATA frame is sent, as the replay timer expires
     - the timer restarts, no replay
   * - ack and NAK in one frame
     - the ack is taken first, then the send pointer goes back to the new acknowledged pointer
   * - ack beyond the send pointer and a DATA grant
     - the send pointer moves to the ack
   * - replay (timer or NAK) as a DATA grant takes effect
     - the granted frame is sent, and the send pointer goes back to the acknowledged pointer
   * - NAK that finds nothing unacknowledged as the grant of a new DATA frame takes effect
     - the frame is sent once, a CONTROL frame answers the NAK, and no replay starts or is counted
   * - ack frees the DATA frame of the pending request, or a replay goes back past it
     - a CONTROL frame is sent instead
   * - restart and a frame commit
     - the restart wins and the packet is dropped
   * - restart while a frame is requested, or in the cycle its grant takes effect
     - RESYNC_ACK is sent instead
   * - restart during a frame being sent
     - the frame is finished as it started
   * - restart as an accepted frame takes effect
     - the slot stays free and no SLOT_FILL is queued
   * - slot-free notice and a fill of the same slot
     - cannot happen in normal operation, the fill wins
   * - proxy reset and a fill
     - the slot stays full without a SLOT_FILL, and the proxy's notice after the reset empties it
       and grants its credit
   * - stale answer and a slot-free notice in one cycle
     - the slot-free notice waits, since ``free_ready`` is low in the cycle in which any accepted
       frame takes effect, so each credit is granted in a cycle of its own
   * - proxy reset and a frame commit
     - the frame is committed silent
   * - restart and a proxy reset
     - the restart wins, the told counts go to 0, every slot is full in the record and the granted
       counts start at 0

Reset and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset the tunnel is in RESYNCING with ``hold`` set, owes a FLUSH and drains. The FLUSH is on
``notice_valid`` from the first clock edge after reset. Because the core reset also resets the
crossings, the proxy reset flag is seen a few cycles later, which empties the notice register and
owes the FLUSH again, so a testbench sees one or two FLUSH notices. The CREDIT notices follow once
the peer's RESYNC_ACK has arrived. If ``enable`` is high, the timer
runs the quiet wait, and ``tx_request`` for the first RESYNC rises on the (``replay_timeout`` + 3)th
clock edge after ``rst_n`` is released. RESYNC is repeated every ``replay_timeout`` + 1 cycles,
plus the wait for the grant, until a RESYNC_ACK arrives. The tunnel is then UP and sends a CONTROL
frame with ack 0 and the credits that the proxy's slot-free notices have granted by then (3 and 1
once all four have arrived). DATA frames go out once the peer's first CONTROL or DATA frame has
arrived.

If ``enable`` is low, the tunnel requests no frame, ignores received frames, drops new OUT packets
and stops its timer, and its rising edge restarts the tunnel as above with another FLUSH. ``link_up``
has no effect other than the probe at its rising edge.

Packets that were in the ingress FIFO at a restart are dropped by the drain, so every OUT_ACK
after a FLUSH belongs to a packet that the proxy queued after it.
