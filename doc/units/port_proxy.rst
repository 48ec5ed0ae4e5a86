port_proxy
----------

The port proxy stands in for the far device on one UTMI+ port. It answers every token from its
own state, which is a table of endpoint contexts with their data toggles, the four prefetch slots
of its tunnel, a short queue of packets still on the link and a mirror of the far end's credits. OUT
and SETUP data are packed into 32-bit words for the tunnel's ingress FIFO, and IN data is read from
the tunnel's prefetch buffer on port B. Every answer starts exactly 7 ``utmi_clk`` cycles after the
last byte of the host packet that it answers. A link state machine plays the device's part in
attach, bus reset, the high-speed handshake, suspend and resume. There is one proxy per port
(``u_proxy0`` to ``u_proxy3``), all on ``utmi_clk``. Past its input registers and the link state
machine each proxy runs on its own clock gate, which is shut while the port and its tunnel have
nothing for it, and so does the ``utmi_clk`` side of its port slice.

.. list-table:: Modules of the proxy
   :header-rows: 1

   * - Module
     - Function
   * - ``port_proxy``
     - token decision, OUT data stage, answer timing, outstanding queue, credit mirror, notices,
       slot release, slot-free notices, bus reset restart, configuration descriptor parser
   * - ``utmi_receiver``
     - input registers (on the free clock), packet framing, PID and CRC5 check of tokens, CRC16 of
       data packets, quiet-cycle counter
   * - ``utmi_transmitter``
     - output registers, handshakes, IN data from a prefetch slot with its CRC16, chirp
   * - ``usb_link_state``
     - link states of the port and the PHY controls, on the free clock
   * - ``endpoint_contexts``
     - ``EP_CONTEXTS`` contexts in flops, parallel lookup, allocation, toggles, standard requests,
       the device's configuration and the descriptor records of each OUT context
   * - ``slot_table``
     - the four prefetch slots, their owner, byte count, toggle, age and doubt, oldest-first choice
   * - ``ingress_packer``
     - CRC delay line, little-endian word packing, the trailer, the flush and bus reset marks, and
       the decode of standard requests and of GetDescriptor(CONFIGURATION)
   * - ``usb_crc5``, ``usb_crc16``
     - token CRC check and data CRC step, both bit-reflected

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - ``utmi_clk``
   * - ``rst_n``
     - in
     - ``utmi_clk`` domain reset, asserted asynchronously, released synchronously
   * - ``scan_en``
     - in
     - test enable of the proxy's clock gate
   * - ``tunnel_in_reset``
     - in
     - synchronized level, high while the core side of the ingress FIFO is in reset or clearing
   * - ``slot_age[7:0]``
     - in
     - the ``SLOT_AGE`` register field, already synchronized to ``utmi_clk`` and quasi-static
   * - ``clk_gated``
     - out
     - the proxy's gated clock, for the ``utmi_clk`` side of its port slice
   * - ``tx_data[7:0]``, ``tx_valid``, ``tx_ready``
     - out, out, in
     - UTMI+ transmit, ``tx_data`` and ``tx_valid`` from registers, ``tx_ready`` used unregistered
       as the load enable of the transmit registers
   * - ``rx_data[7:0]``, ``rx_valid``, ``rx_active``, ``rx_error``, ``line_state[1:0]``
     - in
     - UTMI+ receive, registered at the pins. The registered ``line_state`` and ``rx_active`` also
       go to the link state machine
   * - ``op_mode[1:0]``, ``xcvr_select[1:0]``, ``term_select``, ``suspend_m``
     - out
     - UTMI+ controls, from registers of the link state machine
   * - ``ingress_valid``, ``ingress_data[31:0]``, ``ingress_last``, ``ingress_ready``
     - out, out, out, in
     - write side of the ingress FIFO, ``ingress_last`` marks the trailer
   * - ``notice_valid``, ``notice_data[25:0]``, ``notice_ready``
     - in, in, out
     - read side of the notice FIFO, ``notice_ready`` is 1 while the clock gate is open
   * - ``free_valid``, ``free_slot[1:0]``, ``free_ready``
     - out, out, in
     - write side of the slot-free FIFO, ``free_valid`` and ``free_slot`` decoded from the register
       of owed notices
   * - ``pref_read``, ``pref_addr[8:0]``, ``pref_rdata[31:0]``
     - out, out, in
     - port B of the prefetch buffer on ``clk_gated``, data two cycles after the request
   * - ``context_overflow``
     - out
     - one-cycle pulse when a token or a SETUP's IN context finds no free context, or a token
       finds its context lost

The number of contexts is the top-level parameter ``EP_CONTEXTS`` (:doc:`../interface`).

Answers
~~~~~~~

A token (OUT, IN, SETUP or PING) is taken when its PID check and CRC5 are good, no ``rx_error``
came with it and the link state machine has packets on (ATTACHED_FS or HS). SOF and tokens that fail
a check are ignored. The token's context is the one with its address, endpoint and direction (IN
for IN tokens, OUT for the rest). A context is *available* if it exists or a free one can be
allocated. A context is *pending* while an OUT or SETUP packet accepted for it is in the outstanding
queue and may still change it (see Standard requests and Bus reset for the packets that may not). The queue has ``OUT_QUEUE_ENTRIES`` (4) entries, and OUT and PING may use only
``MAX_OUT_FRAMES`` (3) of them, so a SETUP always finds one. A token has *credit* while the credit
counter of its class is above 0 (endpoint 0 is one class, every other endpoint the other). The
ingress writer is *idle* when it has closed its previous packet and written every mark it owes. A
*restart is pending* from a bus reset until the tunnel's FLUSH that answers it (see Bus reset).

.. list-table:: Answer to each token
   :header-rows: 1

   * - Token
     - Condition
     - Answer
   * - IN
     - context available, a filled slot for (address, endpoint), tunnel not in reset, no restart
       pending
     - DATA0 or DATA1 with the slot's data (see IN data for the PID)
   * - IN
     - otherwise
     - NAK
   * - PING
     - context available and not pending, fewer than 3 packets queued, credit, ingress writer
       idle, tunnel not in reset, no restart pending
     - ACK
   * - PING
     - otherwise
     - NAK
   * - OUT
     - (answered after the DATA packet)
     - see the outcome table below
   * - SETUP
     - (answered after the DATA packet)
     - see the outcome table below

Answer timing
~~~~~~~~~~~~~

Each answer (a handshake or the PID of a DATA packet) has ``tx_valid`` rise exactly 7 cycles after
the cycle in which the last byte of the host's packet is on ``rx_data`` with ``rx_valid``. For IN
and PING that is the last token byte, and for OUT and SETUP the second CRC16 byte of the DATA
packet. This holds under two rules for the host side, which a testbench must keep:

* ``rx_active`` is low no later than cycle 4 after that last byte. A packet whose ``rx_active`` is
  still high in cycle 4 gets no answer.
* The DATA packet after an OUT or SETUP token has its PID on ``rx_data`` no earlier than cycle 3
  after the last token byte. A real high-speed host leaves more than 10 cycles here.

Cycle 4 is also the last cycle in which ``rx_active`` of a further packet, a further byte or
``rx_error`` cancels the answer. Every input is registered at its pin and the answer is started in
cycle 6, so one that comes in cycle 5 or later finds the answer started, and the answer goes out in
full. The table shows the pipeline
for an IN token answered with data, counted from the last token byte in cycle 0.

.. list-table:: IN token to DATA packet
   :header-rows: 1

   * - Cycle
     - What happens
   * - 0
     - last token byte on ``rx_data`` with ``rx_valid``
   * - 1
     - byte in the input register, PID and CRC5 checked, token fields assembled
   * - 2
     - token register, every context and every slot compares address and endpoint
   * - 3
     - lookup register, answer decided from toggle, pending, room and slot, the context is allocated
       at the end of the cycle on a miss
   * - 4
     - answer register, ``pref_read`` high for word 0 of the slot
   * - 5
     - SRAM read
   * - 6
     - word 0 on ``pref_rdata`` and captured, the answer is started
   * - 7
     - ``tx_valid`` high with the DATA PID on ``tx_data``
   * - 8
     - first data byte on ``tx_data`` at the earliest (``tx_ready`` high in cycle 7)

Transmission follows UTMI+. The proxy presents the next byte in the cycle after each cycle with
``tx_ready`` high, and lowers ``tx_valid`` in the cycle after the last byte is taken. It never
pauses on its own, whatever the pattern of ``tx_ready``. A DATA packet is the PID, the slot's bytes
and the two CRC16 bytes, low byte first. A zero-length packet is the PID and two zero bytes.

OUT and SETUP data
~~~~~~~~~~~~~~~~~~

The OUT or SETUP token is decided in its cycle 3 like any other. An OUT is *accepted* if its
context is available and not pending, fewer than 3 packets are queued, it has credit, the ingress
writer is idle, the tunnel is not in reset and no restart is pending. A SETUP needs an available
context, fewer than 4 packets queued, an idle ingress writer, the tunnel out of reset and no restart
pending. It needs no credit, and its context may be pending, because a device must take every
SETUP. A FLUSH, ``tunnel_in_reset`` or a bus reset between the decision and the DATA packet
withdraws the acceptance. The expected toggle is the context's for OUT and DATA0 for SETUP, and an
unsynchronized OUT context (see Standard requests) takes either toggle. Only a DATA0 or DATA1 packet
completes the transaction, and any other packet ends it without an answer.

.. list-table:: Outcome of the DATA packet
   :header-rows: 1

   * - Case
     - Ingress words
     - Answer
   * - CRC16 bad, ``rx_error``, fewer than two bytes after the PID, or more than 512 payload bytes
     - written so far, trailer with BAD
     - none
   * - not accepted
     - none
     - NAK after OUT, none after SETUP
   * - accepted, toggle differs from the expected one
     - none
     - ACK (the data is dropped)
   * - accepted, a word was lost to a full FIFO, or a FLUSH or tunnel reset came meanwhile (up to
       and including the cycle of the end of the packet)
     - written so far, trailer with BAD
     - NAK after OUT, none after SETUP
   * - accepted and good
     - all, trailer without BAD
     - NYET after OUT, ACK after SETUP

A good accepted packet enters the outstanding queue, which makes its context pending, and takes
one credit of its class. The credit counters are 4-bit signed. A SETUP takes its credit even at 0
or below, so the counter of a class can reach -4 with four SETUPs queued, while OUT and PING need
it above 0. The tunnel holds such a SETUP until the far end grants the credit.

Bytes are written as they arrive. Each byte waits in a two-byte delay line, since the CRC16 bytes
cannot be told from data until ``rx_active`` falls, and the bytes that leave the line are payload.
Payload byte *i* goes to bits ``8*(i mod 4)`` upwards of word *i* div 4, a last partial word is
padded with zeros, and the trailer follows. A data word that finds the output register still full
is dropped, which marks the packet lost. The partial word and the trailer wait for
``ingress_ready``, so every packet that started is closed by a trailer.

.. list-table:: Trailer word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - kind, ``KIND_OUT`` (0) or ``KIND_SETUP`` (1)
   * - 29
     - BAD
   * - 28:22
     - device address
   * - 21:18
     - endpoint
   * - 17
     - toggle of the packet
   * - 16:12
     - context index
   * - 11:0
     - payload byte count, 0 to 512

Two marks use the same single-word form with ``ingress_last`` high and bits 29:0 zero. The flush
mark has kind ``KIND_FLUSH_MARK`` (3) and the bus reset mark ``KIND_BUS_RESET`` (2). A flush mark is
owed after ``rst_n``, after every FLUSH notice and after ``tunnel_in_reset`` falls, and the tunnel
drops every ingress word up to the mark that answers its FLUSH, so the order is FLUSH notice, mark,
new packets. Each mark is written behind the trailer of the packet being written, if any, and
before any new packet. A bus reset mark that is owed together with a flush mark follows it.

Standard requests
~~~~~~~~~~~~~~~~~

The host resets the device's toggles with three standard requests, and we must do the same for the
contexts that stand in for them. The packer decodes the eight data bytes of every SETUP as they
pass. A good accepted SETUP to endpoint 0 that carries one of the requests below selects the
contexts of its device (its address, every endpoint other than 0) when it is queued, and the
request takes effect when the tunnel acknowledges that SETUP. Every earlier packet of the port has
been acknowledged by then, and the host cannot finish the request's status stage any sooner. The
first data word gives the request, and wIndex (byte 4) is read from the ingress output register,
which still holds the second data word when the packet ends.

.. list-table::
   :header-rows: 1

   * - Request
     - Data bytes 0 to 4
     - Contexts
     - Effect
   * - ClearFeature(ENDPOINT_HALT)
     - 02 01 00 00, then wIndex (bits 3:0 endpoint, bit 7 IN)
     - the one with that endpoint and direction
     - toggle 0
   * - SetConfiguration
     - 00 09, then wValue (configuration value)
     - all
     - toggle 0, and every context of the device (endpoint 0 too) keeps the value
   * - SetInterface
     - 01 0B, then wIndex (interface number)
     - the OUT contexts placed in that interface in the device's configuration, every IN
       context and every OUT context that is not placed
     - toggle 0 for the first; the others are marked unsynchronized, except an OUT context that
       dropped a record, which is lost

A SETUP with any other data, or without exactly eight data bytes, moves no toggle. A context that
does not exist yet starts at DATA0 when it is allocated, except an IN context on endpoint 0. A
SetInterface leaves alone every OUT context that is placed in another interface (see
Configuration descriptors). An unsynchronized OUT context takes the next good accepted packet
whatever its toggle and loads that toggle. The next IN data from an unsynchronized IN context goes
out with the toggle that the far device used (the SLOT_FILL notice carries it), and the context
loads it then. Either load clears the mark. For IN contexts the mark is always right, since the far
device knows its own toggles. For an OUT context it is the fallback when no descriptor read
through the port places the endpoint, and there a repeated OUT after the request would be taken
as new data. That needs an OUT endpoint in use for which no descriptor read through the port
gave a record of the device's configuration: after a ``rst_n`` of the proxy while the device kept
its configuration, or an endpoint that the device's descriptors do not list.

A lost OUT context is found as if every context were in use: its tokens get NAK and pulse
``context_overflow``, and no packet of it is taken by a guessed toggle. SetConfiguration,
ClearFeature(ENDPOINT_HALT) on it, or a SetInterface that places it in the named interface
returns it to DATA0 and ends the loss, and a bus reset frees it.

Requests to several devices can be queued at the same time. Their contexts are collected in three
masks, one for the toggle resets, one for the marks and one for the losses, and every collected
request takes effect at the acknowledgment of the first queued SETUP that carries one. A request can
therefore act somewhat before its own SETUP is acknowledged, but never before the host is done with
the endpoints concerned, because the host starts no transfer on them until the status stage of that
request. An OUT packet to a collected context that is queued behind the acknowledged SETUP was sent
before the request completed. Its acknowledgment leaves the toggle alone, because the request has
already set it. A FLUSH, ``tunnel_in_reset`` or a bus reset clears the masks, so the request of a
SETUP lost with the queue moves no toggle, as it moved none at the far device.

Configuration descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~

SetInterface needs to know which OUT endpoints belong to its interface, and we learn that from the
configuration descriptors that the host reads through the port when it enumerates the device. A
device can have several configurations, and the same OUT endpoint can be in a different interface
in each. So every context keeps its device's configuration, and a pool of records beside the
contexts keeps, for each OUT context and each configuration read, the endpoint's interface. IN
contexts never get a record.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - ``configuration_q``, a context
     - 8
     - the device's configuration value from its latest SetConfiguration, 0 before one
   * - ``dropped_q``, a context
     - 1
     - a record of the context found the pool full
   * - ``lost_q``, a context
     - 1
     - SetInterface found the context unplaced after a dropped record
   * - ``record_valid_q``, ``record_context_q``, ``record_configuration_q``,
       ``record_interface_q``, a record
     - 1 + 3 + 8 + 8
     - the context (index), a configuration value and the endpoint's interface in it

The pool has ``RECORDS`` entries, twice the number of contexts (16 with ``EP_CONTEXTS`` 8): a
device with four configurations and four OUT endpoints in each fills it.

A good accepted SETUP to endpoint 0 whose data starts 80 06 xx 02 (GetDescriptor of a
configuration, any index xx) opens the descriptor watch for its address a. While the watch is
open, every payload byte of IN data that we send from (a, 0) goes to a small parser, which walks
the descriptors by their bLength with an 8-bit down counter and a 3-bit byte offset. The
configuration descriptor (type 2) gives bConfigurationValue at byte 5, an interface descriptor
(type 4) gives the current interface at byte 2, and an endpoint descriptor (type 5) of an OUT
endpoint other than 0 writes a record one cycle after its byte 2 is loaded, when that byte is in
``tx_data``. The context is found by the contexts' own comparators, with the endpoint number from
the descriptor in place of the token's, as no token can arrive while we send. An endpoint without a
context gets the lowest free one, at DATA0 and not pending, just as its first token would allocate
it, because the host reads the descriptor before it uses the endpoints. With every context in use
it gets none, and its tokens get NAK as any endpoint without a context does.

A record of configuration c and interface n for a context rewrites the context's record of c, or
else takes the lowest free entry of the pool. Each configuration therefore has a record of its
own, whatever the order of the reads and however often one is read again. Records are kept until
a bus reset, so a later read adds to them and never clears them. On SetInterface a context is
placed when it has a record of the device's configuration, and its interface is that record's.

With the pool full, a record of a new configuration c takes the lowest record of its own context
when c is the device's configuration (whose record the context then lacks, or it would have been
rewritten), and is dropped otherwise; either way the context's ``dropped_q`` is set. A context
that SetInterface finds unplaced with ``dropped_q`` set is lost (see Standard requests) rather
than marked, since its toggle can no longer be told: the host may be sending DATA0 as the first
packet after the request or as a packet whose handshake it lost. A read of the device's
configuration while it is in it gives the context that configuration's record again.

A packet that we send again because no clean ACK came back has already been parsed. Once a watched
packet has gone out whole, further watched packets are skipped until a clean ACK comes, because
until then the slot still holds the same data. The watch closes on a good OUT, PING or SETUP token
to (a, 0), on a descriptor with a bLength below 2, on a FLUSH or ``tunnel_in_reset``, and on a bus
reset. A read that ends early, such as the 9-byte read that hosts make first, leaves the endpoints
it did not reach for the full read that follows.

For example, a device at address 5 has three configurations. Configuration 1 has OUT 1 in
interface 0 and OUT 2 in interface 1, configuration 2 has OUT 2 in interface 0 and OUT 1 in
interface 1, and configuration 3 has OUT 2 in interface 0, OUT 3 in interface 1 and OUT 1 in
interface 2. The host reads index 0, 1 and 2, so OUT 1 holds the records (1, 0), (2, 1) and (3, 2)
and OUT 2 holds (1, 1), (2, 0) and (3, 0). After SetConfiguration(2) a SetInterface to interface
0 returns OUT 2 to DATA0, leaves OUT 1 and OUT 3 as they were and marks the IN contexts. After
SetConfiguration(1) the same request returns OUT 1 to DATA0 and leaves OUT 2.

IN data
~~~~~~~

A SLOT_FILL notice marks its slot full with address, endpoint, byte count and the far device's
toggle, and the data is already in the prefetch buffer at word addresses ``slot*128`` upwards,
little-endian like the ingress words. An IN token takes slot 0 if it matches, and otherwise the
oldest filled matching slot of 1 to 3. The PID is DATA0 or DATA1 by the IN context's toggle, or by
the slot's toggle for an unsynchronized context. The transmitter reads the slot two words ahead
through a two-word buffer, so ``tx_ready`` can pause at any time.

After the DATA packet the proxy waits for the host's next packet. If that is an ACK (a single
correct PID byte and a clean end), the context's toggle flips, the slot is emptied and a slot-free
notice is owed for it. Any other packet leaves slot and toggle as they are, so the next IN gets the
same data with the same PID.

A slot is *in doubt* from the cycle in which the second CRC16 byte of a good DATA packet from it is
loaded until it is emptied. The host may have taken that packet and moved its toggle even though
its ACK did not reach us. A restart of the tunnel (FLUSH or ``tunnel_in_reset``), other than the
one that answers a bus reset, keeps every slot in doubt with its data and the context's toggle, so that the host's next IN gets the same packet and
drops it as a repeat or takes it, and its ACK frees the slot as usual. Every other slot is emptied.

A FLUSH or ``tunnel_in_reset`` from the IN decision (cycle 3) up to the cycle in which the second
CRC16 byte is loaded spoils the packet. The tunnel may already be refilling the slot, so the packet
is finished at the normal length, every CRC16 byte not yet loaded goes out inverted, the host drops
the packet, and a host ACK that follows changes nothing. A slot that was in doubt before keeps its
doubt. The tunnel refills an emptied slot no sooner than a link round trip after its restart, while
the FLUSH notice reaches us within a few cycles, so data read before the FLUSH is still the old
data.

Slots and slot-free notices
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot 0 is the one slot for endpoint 0 of every device on the port, and slots 1 to 3 are shared by
every other endpoint. A slot whose data the host will not read must therefore be freed, or a
transfer to another device waits on it for ever.

.. list-table:: Events that empty a slot
   :header-rows: 1

   * - Event
     - Slots emptied
   * - clean host ACK after IN data
     - the slot that was sent
   * - good SETUP token to (a, 0) (a new control transfer)
     - slot 0, if it holds data for address a
   * - good OUT or PING token to (a, 0) outside a control write (the status stage of a control
       read)
     - slot 0, if it holds data for address a
   * - good SETUP token to (a, e) (a new control transfer on any control endpoint)
     - every slot that holds data for (a, e)
   * - IN token that finds no filled slot for its endpoint (it gets NAK)
     - every stale slot of its class, slot 0 for endpoint 0 and slots 1 to 3 otherwise
   * - FLUSH or ``tunnel_in_reset``
     - every slot not in doubt
   * - FLUSH or ``tunnel_in_reset`` while a restart is pending
     - every slot

The proxy tells the two kinds of control transfer apart by bit 7 of ``bmRequestType``, which the
packer takes from the first data byte of every SETUP. Each OUT context keeps that bit of its latest
queued SETUP, and a context that has seen no SETUP since it was allocated counts as a control
read. In a control write the OUT and PING tokens to (a, 0) belong to the data stage, and slot 0 may
already hold the device's zero-length status packet. A host that missed our NYET sends its last
DATA packet again, and we answer it ACK and drop it as a repeat (toggle mismatch), so the slot keeps
the status packet for the first IN of the status stage.

Each slot has an age in ticks of ``SLOT_AGE_TICK_CYCLES`` (65,536) ``utmi_clk`` cycles, about
1.09 ms. The age restarts when the slot fills and when an IN token reads it. The tick counter is
shared by the four slots and runs while any slot is full, so a slot's first tick comes anywhere in
its first period. A slot is stale once its age in ticks is above its limit, which is
``SLOT0_AGE_TICKS`` (2) for slot 0 and ``SLOT_AGE`` for slots 1 to 3 (0 keeps them for ever). A
limit of N therefore makes a slot stale after between N and N + 1 ticks, 2.18 to 3.28 ms for slot 0
and 278.5 to 279.6 ms for ``SLOT_AGE`` 255. Slots 1 to 3 count their limit down from the value
of ``SLOT_AGE`` when the age restarts, so a change of the field takes effect at the next fill or
read. The data of a freed stale slot is lost.

Every slot that we empty is owed a slot-free notice, also when a FLUSH empties it, and the owed
notices leave one per cycle on ``free_valid``, lowest slot first. While ``tunnel_in_reset`` is high
the tunnel forgets our slots, so once it falls every slot that is empty is owed a notice, and after
``rst_n`` all four are. A notice stays on ``free_valid`` until ``free_ready``. The free FIFO cannot
overflow, because each slot has at most one notice on its way and the tunnel reads a slot's notice
before it fills the slot again.

Contexts and toggles
~~~~~~~~~~~~~~~~~~~~

A context holds valid, address, endpoint, direction, toggle, the unsynchronized mark, the lost
mark and the device's configuration. Its records (see Configuration descriptors) are in the pool
beside the contexts, and only SetInterface reads them. A token that
misses allocates the lowest free context in its cycle 3, whatever the answer. The new toggle is 0,
except for an endpoint 0 IN context, which starts at 1 because the first IN on endpoint 0 is always
the data or status stage of a control transfer. A good accepted SETUP to (a, e) allocates the IN
context (a, e) too when it is missing, so that the first data or status stage on any control
endpoint goes out as DATA1, and an OUT endpoint in a parsed configuration descriptor is allocated
as well. With every context in use, a token that misses gets NAK (or no answer for SETUP), a SETUP
whose IN context cannot be allocated is still answered, and ``context_overflow`` pulses either way.
Contexts are freed only by ``rst_n`` and a bus reset.

.. list-table:: Toggle changes
   :header-rows: 1

   * - Event
     - Change
   * - host ACK after IN data
     - the IN context's toggle flips
   * - IN data sent from an unsynchronized IN context
     - the context loads the slot's toggle, the mark clears
   * - good accepted OUT packet to an unsynchronized context
     - the context loads the packet's toggle, the mark clears
   * - good accepted SETUP to (a, e)
     - the IN context (a, e) goes to 1 at once
   * - OUT_ACK notice for an OUT packet
     - the OUT context's toggle flips, the packet leaves the queue
   * - OUT_ACK notice for a SETUP packet
     - the OUT context's toggle becomes 1, the collected standard requests take effect if this
       SETUP carries one, the packet leaves the queue
   * - FLUSH or ``tunnel_in_reset`` with packets in the queue
     - the context of each queued OUT packet flips, the context of each queued SETUP goes to 1
   * - bus reset
     - every context is cleared

A flushed packet was answered NYET or ACK, so the host has already moved its toggle, and we move
ours as the OUT_ACK would have. Its data is lost with the resynchronization.

Notices come in the order of the packets, because the tunnel sends its DATA frames and frees them in
that order. The proxy therefore takes the kind of packet from the head of its queue and the context
from the notice.

Notices
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Notice
     - Action
   * - SLOT_FILL
     - the slot becomes full with address, endpoint, byte count and the toggle in bit 10
   * - OUT_ACK
     - head of the outstanding queue removed, toggle change as above. An empty queue ignores it
   * - FLUSH
     - toggles of the queued packets moved, outstanding queue and credit counters cleared, slots
       emptied as above, a packet being written marked lost, a flush mark owed, IN data being sent
       spoiled, a pending restart ended
   * - CREDIT
     - the credit counter of the class in bit 22 (1 endpoint 0, 0 general) goes up by one

A notice is taken in every cycle in which ``notice_valid`` is high and the clock gate is open. A
notice that finds the gate shut opens it and is taken one cycle later.

Link states
~~~~~~~~~~~

Each proxy has a ``usb_link_state`` (``u_link_state``) that plays the device's part in attach, bus
reset, the high-speed detection handshake, suspend and resume. It runs on the free ``utmi_clk``,
outside the proxy's clock gate, because it must count while the port is quiet. It reads
``line_state`` and ``rx_active`` from the proxy's input registers and drives the PHY controls
(``op_mode``, ``xcvr_select``, ``term_select``, ``suspend_m``) straight from its own registers.
Towards the rest of the proxy it gives three signals:

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``packets_on``
     - high in ATTACHED_FS and HS. Tokens are answered only while it is high, and every token that
       arrives otherwise is ignored
   * - ``bus_reset``
     - one-cycle pulse in the first cycle of CHIRP_K, when a bus reset has been recognised
   * - ``chirp``
     - high for the whole of CHIRP_K. The transmitter then holds ``tx_valid`` at 1 with ``tx_data``
       0x00 through every ``tx_ready``, which the PHY sends as a chirp K

The proxy's clock gate is open while ``chirp`` is high and in the cycle of ``bus_reset``.

States
^^^^^^

After ``rst_n`` the port is in ATTACHED_FS with its pull-up on, as a full-speed device that has
just been attached. Tokens are answered there too, so a testbench that never resets the bus can
send packets at once, as long as it idles the line at J. In normal operation the host then resets
the bus, we chirp, the host answers with its own chirp, and the port moves to HS. From HS a long
idle bus takes us back to full speed for a short time, and the line we see then tells a reset from a
suspend.

.. list-table::
   :header-rows: 1

   * - State
     - ``op_mode``
     - ``xcvr_select``
     - ``term_select``
     - ``suspend_m``
     - To the proxy
     - Exit
   * - ATTACHED_FS
     - 00
     - 01
     - 1
     - 1
     - ``packets_on``
     - SE0 for 180 cycles: CHIRP_K
   * - CHIRP_K
     - 10
     - 00
     - 1
     - 1
     - ``chirp``, and ``bus_reset`` in the first cycle
     - after 66,000 cycles: WAIT_HOST_CHIRP
   * - WAIT_HOST_CHIRP
     - 10
     - 00
     - 1
     - 1
     -
     - sixth host chirp run: HS. Otherwise after 120,000 cycles: ATTACHED_FS
   * - HS
     - 00
     - 00
     - 0
     - 1
     - ``packets_on``
     - 180,600 cycles without activity: REVERT
   * - REVERT
     - 00
     - 01
     - 1
     - 1
     -
     - after 7,500 cycles: REVERT_SAMPLE
   * - REVERT_SAMPLE
     - 00
     - 01
     - 1
     - 1
     -
     - J: SUSPENDED. K: RESUME. SE0 for 180 cycles: CHIRP_K
   * - SUSPENDED
     - 00
     - 01
     - 1
     - 0
     -
     - K for 152 cycles: RESUME. SE0 for 180 cycles: CHIRP_K
   * - RESUME
     - 00
     - 01
     - 1
     - 1
     -
     - ``line_state`` not K: HS

``line_state`` is coded as in UTMI+ (00 SE0, 01 J, 10 K, 11 SE1). Activity in HS is ``rx_active``
high or ``line_state`` other than SE0, and every active cycle starts the idle count again. The host
chirp runs in WAIT_HOST_CHIRP must alternate K, J, K, J, K, J and each must last 152 cycles. A run
of the wrong kind, or one that ends sooner, is not counted and does not clear the runs counted so far.
Note that REVERT_SAMPLE acts on a single J or K sample, since the line has had 125 us to settle
after the switch to full speed.

Counts
^^^^^^

All counts are in ``utmi_clk`` cycles at 60 MHz. A single down-counter of 18 bits times CHIRP_K,
the window of WAIT_HOST_CHIRP, the HS idle time and REVERT, and it is loaded whenever the state
changes. An 8-bit run counter counts the consecutive cycles of the same ``line_state`` for the SE0,
K and J filters. It is needed beside the down-counter because WAIT_HOST_CHIRP times its window and
its runs together.

.. list-table::
   :header-rows: 1

   * - Count
     - Cycles
     - Time
     - USB 2.0 figure
   * - SE0 recognised as a bus reset
     - 180
     - 3.0 us
     - TWTRSTFS, at least 2.5 us
   * - device chirp K
     - 66,000
     - 1.1 ms
     - TUCH, at least 1.0 ms
   * - host chirp run (K or J)
     - 152
     - 2.53 us
     - TFILT, at least 2.5 us, with 1% for the clock
   * - window for six host chirp runs, from the end of CHIRP_K
     - 120,000
     - 2.0 ms
     - TWTFS, 1.0 to 2.5 ms
   * - HS idle before the revert
     - 180,600
     - 3.01 ms
     - TWTREV, 3.0 to 3.125 ms, with 0.3% for the clock
   * - full speed before the line is sampled
     - 7,500
     - 125 us
     - TWTRSTHS, 100 to 875 us
   * - resume K in SUSPENDED
     - 152
     - 2.53 us
     - filter only

The counts are exact. Every output is registered, so it changes in the cycle after the
``line_state`` sample that decides the transition, and ``line_state`` itself is one cycle behind the
pin. For example, with SE0 on ``line_state`` from cycle 1, the 180th SE0 sample is in cycle 180 and
``bus_reset`` and ``chirp`` are high from cycle 181. An SE0 of 179 samples is not a reset.
``chirp`` then stays high for exactly 66,000 cycles, and a host that has sent no six runs within the
next 120,000 cycles leaves the port in ATTACHED_FS.

A run event fires in the one cycle in which its count is reached, and the count stops at 180. An SE0
that goes on after a full-speed host has let the window expire is therefore not seen as a second
reset, and the port stays in ATTACHED_FS until the line leaves SE0. In REVERT_SAMPLE the SE0 count
starts when REVERT ends, not when the SE0 began.

A reset of a high-speed port takes the longer route. SE0 on the bus is idle in HS, so the reset is
recognised 180,600 + 7,500 + 180 cycles (about 3.13 ms) after it starts. Our chirp then ends about
4.23 ms into the reset, within the 7.0 ms of TUCHEND.

Suspend and resume
^^^^^^^^^^^^^^^^^^

A host that stops sending SOFs leaves the bus idle in HS, and after REVERT the pull-up makes the line
J, so the port goes to SUSPENDED with ``suspend_m`` low. A K of 152 cycles is the host's resume.
``suspend_m`` goes back to 1 at once, but the port stays at full speed until the K ends with the
low-speed EOP, and then returns to HS. A K found in REVERT_SAMPLE takes the same path through RESUME.
The block has no remote wakeup.

The block assumes that ``utmi_clk`` keeps running while a port is suspended. The four ports share
the clock, and SUSPENDED needs it to see the resume K and the reset SE0. A PHY that stops its clock
output while ``suspend_m`` is low must therefore not be the source of ``utmi_clk``.

Bus reset
~~~~~~~~~

A bus reset restarts everything that the port's devices knew. On the ``bus_reset`` pulse the proxy
clears every context, drops the collected standard requests and turns every queued packet into
one without a context, whose OUT_ACK only removes it from the queue. It owes a bus reset mark, and a restart is pending. The tunnel, on
reading the mark, restarts as for an ``ENABLE`` rise and tells the far end to reset every device
behind it, and its FLUSH ends the pending restart. That FLUSH empties every slot, in doubt or not,
with slot-free notices. While the restart is pending no OUT or SETUP is accepted and IN and PING get
NAK, and until the flush mark that follows the FLUSH is written no OUT or SETUP is accepted either.
A ``tunnel_in_reset`` while the restart is pending may have cleared the mark from the ingress FIFO,
so the mark is owed again and written after the flush mark.

Special cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - ``tunnel_in_reset`` high
     - IN and PING get NAK, OUT data gets NAK, SETUP gets no answer. Queue, credits and slots as
       for a FLUSH, and a waiting slot-free notice is dropped and owed again. The flush mark is
       written after it falls
   * - port not in ATTACHED_FS or HS
     - every token is ignored
   * - SETUP to a pending context
     - accepted if fewer than 4 packets are queued, so a context can have several packets queued
   * - DATA2, MDATA, or a data packet without a token before it
     - ignored
   * - new token instead of the host's ACK
     - the slot is kept and sent again on the next IN
   * - FLUSH that arrives before the bus reset mark is written
     - slots as for a restart pending, and the mark follows the flush mark, so the tunnel restarts
       again and its next FLUSH ends the restart

Clock gate
~~~~~~~~~~

The proxy clock passes a clock gate (``u_cg_proxy``, a ``clock_gate`` with its test enable on
``scan_en``). Everything of the proxy runs behind it except these registers, which stay on the free
``utmi_clk``: the UTMI input registers, two registers of ``line_state`` and its change flag, the
registered ``notice_valid``, the hold register below, the link state machine (``u_link_state``),
which must count while the port is quiet, and the 16-bit slot age tick counter. Of the 714 flops of
a proxy with 8 contexts, 640 are behind the gate (Yosys ``synth``, generic cells), and synthesis
adds its own enable gates below it for the banks that have a write enable.

The gated clock leaves the proxy as ``clk_gated``. In the top it also clocks what only the proxy
writes or reads in its port slice, which is another 1,120 flops, 36 row gates and one macro clock
pin:

.. list-table::
   :header-rows: 1

   * - Instance
     - On ``clk_gated``
     - Stays on the free ``utmi_clk``
   * - ``u_ingress_fifoN``
     - write pointers, ``wr_ready``, the 32 row gates and the storage (``wr_clk``)
     - read pointer synchronizer (``wr_sync_clk``)
   * - ``u_free_fifoN``
     - write pointers, ``wr_ready``, the 4 row gates and the storage (``wr_clk``)
     - read pointer synchronizer (``wr_sync_clk``)
   * - ``u_notice_fifoN``
     - read pointers (``rd_clk``)
     - write pointer synchronizer (``rd_sync_clk``)
   * - ``u_sliceN_utmi_reset``
     - ``cleared_q`` (``local_clk``)
     - the level synchronizer, the handshake flags and their synchronizers (``clk``)
   * - ``u_prefetch_bufN``
     - port B of the macro and the read capture register (``clk_b``)
     -

The flags below cover every transfer with the slice. A push needs ``ingress_valid`` or
``free_valid``, a pop needs ``notice_ready``, which is the gate's enable, and the clear of the
slice's pointers is ``tunnel_in_reset``. A prefetch read needs the edge that ends its ``pref_read``
cycle, on which the macro reads, and the next, on which the capture register loads, and the
transmitter keeps both reads in flight among its flags. The write sides register ``wr_ready`` on
``clk_gated``, so it can be out of date while the gate is shut, but the proxy reads it only while
``ingress_valid`` or ``free_valid`` is 1, and the edge before such a cycle always passes.

The gate's enable is the OR of the flags in the table, each a register or a decode of registers,
and of a hold register that repeats the OR of the previous cycle. The gate latches it while
``utmi_clk`` is low, so an edge passes in every cycle in which a flag is 1 and in the cycle after
the last one falls. That extra
edge clears the one-cycle pulses (``token_valid``, ``context_overflow``) that the last busy edge
raised, and lowers ``tx_valid`` after a chirp.

.. list-table::
   :header-rows: 1

   * - Flag
     - Covers
   * - input registers of ``rx_active``, ``rx_valid`` and ``rx_error``, and ``rx_active`` of the
       cycle before
     - a packet from the host and its end
   * - ``line_state`` changed
     - the bus leaving or entering idle, ahead of ``rx_active``
   * - ``notice_valid`` of the cycle before
     - a notice from the tunnel
   * - ``tunnel_in_reset``
     - clearing the queue, credits and slots, and the slice's FIFO pointers, while the tunnel is in
       reset
   * - ``token_valid``, lookup register, quiet count below 7
     - a token on its way to its answer, and the answer waiting for its start cycle
   * - ``tx_valid``, ``pref_read``, prefetch reads in flight
     - a packet on ``tx_data`` and the reads of its slot, with the read and capture edges of port B
   * - ``ingress_valid``, and the packer's partial word, trailer and flush mark
     - words waiting for ``ingress_ready``, and their push into the FIFO
   * - owed bus reset mark
     - the mark not yet in the output register
   * - owed slot-free notices
     - notices on ``free_valid``, which is their OR, waiting for ``free_ready``, and their push
   * - ``chirp``, ``bus_reset``
     - the chirp on ``tx_data`` and the restart of the contexts
   * - last count of the age tick counter
     - one edge every 65,536 cycles while a slot is full, which ages the slots

Every other register of the proxy changes only when one of these flags is 1, so a shut gate loses
nothing. The same holds for the slice's registers on ``clk_gated``, apart from ``wr_ready`` above. A
token's first byte opens the gate in the cycle in which it is in the input register, so the pipeline
and the answer timing above are the same as on a free clock. The proxy takes a notice only on an
edge that it sees, because ``notice_ready`` is the gate's enable. In idle (no packet, no notice, no
tunnel reset, no full slot) the proxy clock has no edge, and with a full slot it has two every
65,536 cycles.

Reset
~~~~~

``rst_n`` clears every context, slot, queue entry, credit counter and pipeline register, puts the
link state machine in ATTACHED_FS, owes a flush mark and owes a slot-free notice for each of the four
slots. ``tx_valid``, ``ingress_valid``, ``pref_read`` and ``context_overflow`` are low and
``tx_data`` is zero during reset. ``free_valid`` is already high for the owed notices, which the
free FIFO takes only once its own reset handshake has ended. The mark is the first ingress word after reset. Every OUT
and PING is refused until the tunnel's CREDIT notices arrive, while a SETUP is accepted at once and
waits in the tunnel for its credit. The hold register resets to 1, and the owed flush mark and
notices keep the gate open until they are written. The ingress FIFO's reset handshake empties it at
both ends and holds ``ingress_ready`` low until both sides have cleared, so no partial packet
survives on either side.
