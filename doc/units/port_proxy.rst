port_proxy
----------

The port proxy stands in for the far device on one UTMI+ port. It answers every token from its
own state, which is a table of endpoint contexts with their data toggles, the four prefetch slots
of its tunnel, a short queue of OUT packets still on the link and a mirror of the far end's
credits. OUT and SETUP data are packed
into 32-bit words for the tunnel's ingress FIFO, and IN data is read from the tunnel's prefetch
buffer on port B. Every answer starts exactly 7 ``utmi_clk`` cycles after the last byte of the host
packet that it answers. There is one proxy per port (``u_proxy0`` to ``u_proxy3``), all on
``utmi_clk``. Past its input registers each proxy runs on its own clock gate, which is shut while the
port and its tunnel have nothing for it, and so does the ``utmi_clk`` side of its port slice.

.. list-table:: Modules of the proxy
   :header-rows: 1

   * - Module
     - Function
   * - ``port_proxy``
     - token decision, OUT data stage, answer timing, outstanding OUT queue, credit mirror,
       notices, slot-free notices
   * - ``utmi_receiver``
     - input registers (on the free clock), packet framing, PID and CRC5 check of tokens, CRC16 of
       data packets, quiet-cycle counter
   * - ``utmi_transmitter``
     - output registers, handshakes, IN data from a prefetch slot with its CRC16
   * - ``endpoint_contexts``
     - ``EP_CONTEXTS`` contexts in flops, parallel lookup, allocation and toggles
   * - ``slot_table``
     - the four prefetch slots, their owner and byte count, oldest-first choice
   * - ``ingress_packer``
     - CRC delay line, little-endian word packing, the trailer and the flush mark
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
   * - ``clk_gated``
     - out
     - the proxy's gated clock, for the ``utmi_clk`` side of its port slice
   * - ``tx_data[7:0]``, ``tx_valid``, ``tx_ready``
     - out, out, in
     - UTMI+ transmit, ``tx_data`` and ``tx_valid`` from registers, ``tx_ready`` used unregistered
       as the load enable of the transmit registers
   * - ``rx_data[7:0]``, ``rx_valid``, ``rx_active``, ``rx_error``, ``line_state[1:0]``
     - in
     - UTMI+ receive, registered at the pins (``line_state`` only opens the clock gate)
   * - ``op_mode[1:0]``, ``xcvr_select[1:0]``, ``term_select``, ``suspend_m``
     - out
     - constant 0, 0, 0 and 1 (normal operation, high speed, never suspended)
   * - ``ingress_valid``, ``ingress_data[31:0]``, ``ingress_last``, ``ingress_ready``
     - out, out, out, in
     - write side of the ingress FIFO, ``ingress_last`` marks the trailer
   * - ``notice_valid``, ``notice_data[25:0]``, ``notice_ready``
     - in, in, out
     - read side of the notice FIFO, ``notice_ready`` is 1 while the clock gate is open
   * - ``free_valid``, ``free_slot[1:0]``, ``free_ready``
     - out, out, in
     - write side of the slot-free FIFO
   * - ``pref_read``, ``pref_addr[8:0]``, ``pref_rdata[31:0]``
     - out, out, in
     - port B of the prefetch buffer on ``clk_gated``, data two cycles after the request
   * - ``context_overflow``
     - out
     - one-cycle pulse when a token finds no context and none is free

The number of contexts is the top-level parameter ``EP_CONTEXTS`` (:doc:`interface`).

Answers
~~~~~~~

A token (OUT, IN, SETUP or PING) is taken when its PID check and CRC5 are good and no
``rx_error`` came with it. SOF and tokens that fail a check are ignored. The token's context is
the one with its address, endpoint and direction (IN for IN tokens, OUT for the rest). A context
is *available* if it exists or a free one can be allocated. A context is *pending* while an OUT or
SETUP packet accepted for it is in the outstanding queue, and there is *room* while fewer than
``MAX_OUT_FRAMES`` (3) packets of the port are in that queue. A token has *credit* while the
credit counter of its class is above 0 (endpoint 0 is one class, every other endpoint the
other).

.. list-table:: Answer to each token
   :header-rows: 1

   * - Token
     - Condition
     - Answer
   * - IN
     - context available, a filled slot for (address, endpoint), tunnel not in reset
     - DATA0 or DATA1 by the context's toggle, with the slot's data
   * - IN
     - otherwise
     - NAK
   * - PING
     - context available and not pending, room, credit, ingress writer idle, tunnel not in reset
     - ACK
   * - PING
     - otherwise
     - NAK
   * - OUT
     - (answered after the DATA packet)
     - see the OUT and SETUP table below
   * - SETUP
     - (answered after the DATA packet)
     - see the OUT and SETUP table below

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
full. The table shows the pipeline for an IN token answered with data, counted from the last token
byte in cycle 0.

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
context is available and not pending, there is room and credit, the ingress writer has closed its
previous packet and written any flush mark it owes, and the tunnel is not in reset. A FLUSH or
``tunnel_in_reset`` between the decision and the DATA packet withdraws the acceptance. A SETUP needs the same except that its context may be
pending, because a device must take every SETUP. The expected toggle is the context's for OUT and
DATA0 for SETUP. Only a DATA0 or DATA1 packet completes the transaction, and any other packet
ends it without an answer.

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
one credit of its class. Bytes are
written as they arrive. Each byte waits in a two-byte delay line, since the CRC16 bytes cannot be
told from data until ``rx_active`` falls, and the bytes that leave the line are payload. Payload
byte *i* goes to bits ``8*(i mod 4)`` upwards of word *i* div 4, a last partial word is padded with
zeros, and the trailer follows. A data word that finds the output register still full is dropped,
which marks the packet lost. The partial word and the trailer wait for ``ingress_ready``, so every
packet that started is closed by a trailer.

.. list-table:: Trailer word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - kind, ``KIND_OUT`` or ``KIND_SETUP``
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

The flush mark is a single trailer word with kind ``KIND_FLUSH_MARK`` (``ingress_last`` high, bits
29:0 zero). One mark is owed after ``rst_n``, after every FLUSH notice and after
``tunnel_in_reset`` falls. It is written behind the trailer of the packet being written, if any,
and before any new packet. The tunnel drops every ingress word up to the mark that answers its
FLUSH, so the order is FLUSH notice, mark, new packets.

IN data
~~~~~~~

A SLOT_FILL notice marks its slot full with address, endpoint and byte count, and the data is
already in the prefetch buffer at word addresses ``slot*128`` upwards, little-endian like the
ingress words. An IN token takes slot 0 if it matches, and otherwise the oldest filled matching
slot of 1 to 3. The transmitter reads the slot two words ahead through a two-word buffer, so
``tx_ready`` can pause at any time.

After the DATA packet the proxy waits for the host's next packet. If that is an ACK (a single
correct PID byte and a clean end), the context's toggle flips, the slot is emptied and its number
is written to the free FIFO. Any other packet leaves slot and toggle as they are, so the next IN
gets the same data with the same PID. There is no timer.

A FLUSH or ``tunnel_in_reset`` from the IN decision (cycle 3) up to the cycle in which the second
CRC16 byte is loaded spoils the packet. The tunnel may already be refilling the slot, so the
packet is finished at the normal length, every CRC16 byte not yet loaded goes out inverted, the
host drops the packet, and a host ACK that follows changes nothing. A FLUSH after
that point finds a good packet on the bus, so a host ACK then flips the toggle but frees no slot.
The tunnel refills a flushed slot no sooner than a link round trip after its restart, while the
FLUSH notice reaches us within a few cycles, so data read before the FLUSH is still the old data.

Contexts and toggles
~~~~~~~~~~~~~~~~~~~~

A context holds valid, address, endpoint, direction and toggle. A token that misses allocates the
lowest free context in its cycle 3, whatever the answer. The new toggle is 0, except for an
endpoint 0 IN context, which starts at 1. This is because the first IN on endpoint 0 is always the
data or status stage of a control transfer, which starts with DATA1. With every context in use, a
miss gets NAK (or no answer for SETUP) and ``context_overflow`` pulses in cycle 4. Contexts are
never freed except by ``rst_n``.

.. list-table:: Toggle changes
   :header-rows: 1

   * - Event
     - Change
   * - host ACK after IN data
     - the IN context's toggle flips
   * - OUT_ACK notice for an OUT packet
     - the OUT context's toggle flips, the packet leaves the queue
   * - OUT_ACK notice for a SETUP packet
     - the OUT context's toggle becomes 1, the packet leaves the queue
   * - good accepted SETUP
     - the IN context of the same address and endpoint, if there is one, goes to 1 at once
   * - FLUSH or ``tunnel_in_reset`` with packets in the queue
     - the context of each queued OUT packet flips, the context of each queued SETUP goes to 1

A flushed packet was answered NYET or ACK, so the host has already moved its toggle, and we move
ours as the OUT_ACK would have. Its data is lost with the resynchronization. A good SETUP to
endpoint 0 frees slot 0 if it holds data for the same address, because that data belonged to the
previous control transfer. This happens when the SETUP is accepted, with a slot-free notice for
slot 0.

Notices come in the order of the packets, because the tunnel sends its DATA frames and frees them in
that order. The proxy therefore takes the SETUP or OUT kind from the head of its queue and the
context from the notice.

Notices
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Notice
     - Action
   * - SLOT_FILL
     - the slot becomes full with address, endpoint and byte count
   * - OUT_ACK
     - head of the outstanding queue removed, toggle change as above
   * - FLUSH
     - toggles of the queued packets moved, outstanding queue, credit counters and every slot
       cleared, a packet being written marked lost, a flush mark owed, IN data being sent spoiled
   * - CREDIT
     - the credit counter of the class in bit 22 (1 endpoint 0, 0 general) goes up by one

The two credit counters are 3 bits wide. The tunnel sends at most 3 general and 1 endpoint 0
credits beyond the packets it has committed, so they never pass 4.

A notice is taken in every cycle in which ``notice_valid`` is high and the clock gate is open. A
notice that finds the gate shut opens it and is taken one cycle later. A slot-free notice stays on
``free_valid`` until ``free_ready``. The free FIFO cannot be full then, because the tunnel must read
a slot's free notice before it can fill and the proxy free that slot again.

Special cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - ``tunnel_in_reset`` high
     - IN and PING get NAK, OUT data gets NAK, SETUP gets no answer. As for a FLUSH, and a waiting
       slot-free notice is dropped. The flush mark is written after it falls
   * - OUT_ACK with an empty queue
     - ignored. The tunnel drains pre-flush packets and silences OUT_ACKs after a proxy reset, so
       this does not happen in normal operation
   * - SETUP to a pending context
     - accepted if there is room, so a context can have several packets in the queue
   * - DATA2, MDATA, or a data packet without a token before it
     - ignored
   * - new token instead of the host's ACK
     - the slot is kept and sent again on the next IN

Clock gate
~~~~~~~~~~

The proxy clock passes a clock gate (``u_cg_proxy``, a ``clock_gate`` with its test enable on
``scan_en``). Everything of the proxy runs behind it except these registers, which stay on the free
``utmi_clk``: the UTMI input registers, two registers of ``line_state`` and its change flag, the
registered ``notice_valid`` and the hold register below. Of the 582 flops of a proxy with 8 contexts,
563 are behind the gate (synth-gates in :doc:`../runs/clock_gates`), and synthesis adds its own
enable gates below it for the banks that have a write enable.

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

The gate's enable is the OR of the flags in the table, each a register, and of a hold register that
repeats the OR of the previous cycle. The gate latches it while ``utmi_clk`` is low, so an edge
passes in every cycle in which a flag is 1 and in the cycle after the last one falls. That extra
edge clears the one-cycle pulses (``token_valid``, ``context_overflow``) that the last busy edge
raised.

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
   * - ``ingress_valid``, ``free_valid``, and the packer's partial word, trailer and flush mark
     - words waiting for ``ingress_ready`` or ``free_ready``, and their push into the FIFO

Every other register of the proxy changes only when one of these flags is 1, so a shut gate loses
nothing. The same holds for the slice's registers on ``clk_gated``, apart from ``wr_ready`` above. A token's first byte opens the gate in the cycle in which it is in the input register, so
the pipeline and the answer timing above are the same as on a free clock. The proxy takes a notice
only on an edge that it sees, because ``notice_ready`` is the gate's enable. In idle (no packet, no
notice, no tunnel reset) the proxy clock has no edge.

Reset
~~~~~

``rst_n`` clears every context, slot, queue entry, credit counter and pipeline register, and owes a
flush mark. ``tx_valid``, ``ingress_valid``, ``free_valid``, ``pref_read`` and ``context_overflow``
are low and ``tx_data`` is zero during reset. The mark is the first ingress word after reset, and
every OUT, PING and SETUP is refused until the tunnel's CREDIT notices arrive. The hold register
resets to 1, and the owed flush mark keeps the gate open until the mark is written. The ingress
FIFO's reset handshake empties it at both ends and holds ``ingress_ready`` low until both sides have
cleared, so no partial packet survives on either side.
