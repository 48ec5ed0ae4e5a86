Interface
=========

This is what the chip sees of istres-utr at its ports and registers. Every output is registered
inside the block next to its pin, and every input is registered at its pin edge before it is used,
except the asynchronous ``pcs_rx_locked`` and the resets, which go through synchronizers.

The top level has one parameter, the number of endpoint contexts in each port's proxy.
``EP_CONTEXTS``, 8 to 32, is 8 in the delivered block.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Description
   * - ``core_clk``
     - in
     - north
     - 115 MHz core clock
   * - ``link_tx_clk``, ``link_rx_clk``
     - in
     - east
     - 100 MHz PCS transmit and recovered receive clocks
   * - ``utmi_clk``
     - in
     - south
     - 60 MHz clock of all four UTMI+ ports
   * - ``hclk``
     - in
     - north
     - 50 MHz AHB-Lite clock
   * - ``core_rst_n``, ``link_tx_rst_n``, ``link_rx_rst_n``, ``utmi_rst_n``
     - in
     - north, east, east, south
     - active-low resets, asserted asynchronously, released through synchronizers
   * - ``hreset_n``
     - in
     - north
     - active-low AHB reset, released by the chip synchronously to ``hclk``
   * - ``test_mode``
     - in
     - north
     - 1 in scan shift and capture, holds every reset but ``hreset_n`` inactive
   * - ``scan_en``
     - in
     - north
     - scan shift enable, also opens every clock gate
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - north
     - ten scan chains: 0 to 4 ``core_clk``, 5 and 6 ``utmi_clk``, 7 ``link_tx_clk``,
       8 ``link_rx_clk``, 9 ``hclk``

The minimum length of each reset is 100 ns (:doc:`plan`, Resets). Any reset may be asserted at any
time, alone or with others.

SerDes PCS (east)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``pcs_tx_data[31:0]``, ``pcs_tx_ctrl[3:0]``
     - out
     - ``link_tx_clk``
     - one word every cycle: frame, start or idle word
   * - ``pcs_rx_data[31:0]``, ``pcs_rx_ctrl[3:0]``
     - in
     - ``link_rx_clk``
     - received word, valid when ``pcs_rx_valid`` is 1
   * - ``pcs_rx_valid``
     - in
     - ``link_rx_clk``
     - the word is valid (0 in cycles that the PCS skips for clock compensation)
   * - ``pcs_rx_locked``
     - in
     - asynchronous
     - 1 while the link is up; at each rising edge every up tunnel sends a probe (:doc:`plan`,
       Link loss)

Byte lane 0 (``data[7:0]``) is first in time, and ``ctrl[k]`` marks lane k as a control character.

.. list-table::
   :header-rows: 1

   * - Word
     - ``ctrl``
     - ``data``
   * - idle
     - ``4'b0001``
     - ``32'h0000_00BC``
   * - start of frame
     - ``4'b0001``
     - ``32'h0000_00FB``
   * - frame word
     - ``4'b0000``
     - header, payload or CRC word

A frame on the PCS is a start word, the five header words, the payload and the CRC word. The block
never puts an idle word inside a frame that it sends from a tunnel. A through frame from ``thru_in_``
can have idle words inside it where ``thru_in_valid`` was low, and the receiver skips idle words
anywhere. The receiver aligns a byte-rotated stream by the position of the control character in idle
and start words.

Frame format
------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - H0
     - [31:28]
     - type: 1 DATA, 2 CONTROL, 3 RESYNC, 4 RESYNC_ACK
   * -
     - [27:24]
     - hop count. A frame arrives for this zone with 0, and our tunnels send ``FAR_HOP``
       (``CTRL``), the number of zones between us and the far zone
   * -
     - [23:22]
     - tunnel
   * -
     - [21]
     - NAK: replay from my acknowledgment count
   * -
     - [20]
     - credit class: 1 endpoint 0, 0 general
   * -
     - [19]
     - bus reset flag, in a RESYNC only: the host reset the bus of this tunnel's port
   * -
     - [18:8]
     - 0
   * -
     - [7:0]
     - payload length in words, 0 to 128
   * - H1
     - [31:24]
     - sequence number (DATA frames), else 0
   * -
     - [23:16]
     - acknowledgment: next sequence number expected from the peer
   * -
     - [15:8]
     - general credits granted to the peer, running count
   * -
     - [7:0]
     - endpoint-0 credits granted to the peer, running count
   * - H2
     - [31:25]
     - USB device address
   * -
     - [24:21]
     - endpoint
   * -
     - [20]
     - direction, 1 for IN
   * -
     - [19]
     - data toggle of the packet
   * -
     - [18:17]
     - kind: 0 OUT, 1 SETUP, 2 IN
   * -
     - [16:10]
     - sent as 0, ignored when received
   * -
     - [9:0]
     - byte count, 0 to 512
   * - H3
     - [7:0]
     - in a DATA frame from the far zone, the far end's acknowledgment count when it built the
       frame, kept in a replay. This block sends 0
   * -
     - [31:8]
     - 0
   * - H4
     - [31:0]
     - 0
   * - payload
     -
     - bytes in order, first byte in lane 0, last word padded with zeros
   * - CRC
     -
     - CRC-32 of every header and payload byte (reflected polynomial ``0xEDB88320``, initial value
       all ones, final inversion), least significant byte in lane 0

All counts are modulo 256. A through frame leaves with its hop count decremented and its CRC word
corrected by the change, so a frame that arrived corrupted is still bad at the next hop.

H3 and H4 are carried unchanged by through forwarding. A tunnel whose port saw a bus reset sets
the bus reset flag in each RESYNC until a RESYNC_ACK arrives. On such a RESYNC the far zone returns
every device behind the tunnel to address 0 with its toggles at DATA0, and it restarts as for any
RESYNC.

Through port (west)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``thru_in_data[31:0]``, ``thru_in_last``, ``thru_in_valid``
     - in
     - frame words for the east link, the last word being the frame's own CRC
   * - ``thru_in_ready``
     - out
     - a word moves in each ``core_clk`` cycle with valid and ready both 1
   * - ``thru_out_data[31:0]``, ``thru_out_last``, ``thru_out_valid``
     - out
     - frames from the east link for other zones, cut-through, last word is the CRC
   * - ``thru_out_ready``
     - in
     - the neighbour takes a word in each cycle with valid and ready both 1

Both directions are valid/ready streams on ``core_clk``. Valid never waits for ready, and data holds
while valid is 1 and ready is 0. Inside a frame ``thru_in_valid`` may drop for a few cycles, within
the limit below.

Waits on the through port
~~~~~~~~~~~~~~~~~~~~~~~~~

Through frames from ``thru_in_`` share the link with the four tunnels, and the through path holds
only four words. The mux serves the through source whenever a frame ends and a through word is
waiting, except right after another through frame while a tunnel has a frame ready. A through word
therefore waits behind at most one tunnel frame, and ``thru_in_ready`` stays low meanwhile.

The longest wait follows a through frame that has filled the transmit FIFO. The mux feeds through
words while at least 4 entries are free and may have three more on their way, so as little as one
entry can be left when the free count shows the last of them, 2 cycles after that word moved. The
tunnel frame that takes the next slot starts only with 18 entries free, and the link needs 17 of
its cycles to drain the other 17, 170 ns or 19.6 core cycles (170.05 ns at the slow end of its 300
ppm). The free count reaches the mux through a synchronizer that samples it on a core edge, so the
mux sees the 18th free entry 20 or 21 core cycles after the first of those reads, as the phase
between the two clocks falls. From its start the tunnel frame holds the mux for 136
cycles: the start itself, the grant register and the tunnel's own register ahead of its first word,
and 133 words.
The mux turns to the through source in the next cycle, while the framer writes the CRC word, and
``thru_in_ready`` follows as many cycles later as it fell after the last through word. So
``thru_in_ready`` stays low for at most 2 + 21 + 136 = 159 core cycles (1.38 us) in a row, as long
as ``DRR_QUANTUM`` is 134 or more. The neighbour must keep to these limits:

.. list-table::
   :header-rows: 1

   * - Signal of the neighbour
     - Limit
     - Beyond it
   * - ``thru_in_valid`` low inside a frame
     - at most 32 core cycles in a row, because every hop on the way passes the gap on as idle
       words and the far zone ends a frame whose words stop for 192 cycles
     - at 192 cycles this block ends the frame on the link (below)
   * - ``thru_out_ready`` inside a frame
     - a backlog below 22 words, the backlog being the words that the link delivers at 0.87 per
       core cycle less the words taken, counted from any cycle of the frame. The receiver covers
       22 words at any point of a frame, and a single stall of 25 core cycles takes 21.7 of them.
     - the receiver cuts the frame (below)

The figures come from ``tests/thru_ready/run.sh``. It runs the mux, framer and through path with one
to four tunnels that always hold a 133-word frame, and the neighbour sending 134-word through frames
back to back. At the clocks' nominal periods and one phase the longest wait is 158 cycles with any
number of busy tunnels. Over 40 phases of the link clock, with its period 400 ppm either side of
10 ns, through frames of 6, 9, 20 and 134 words and one or four busy tunnels (640 cases), it is 159
cycles, the bound above, reached with short through frames. A
``DRR_QUANTUM`` below 134 makes the turn pass the tunnels several times to build up their credit,
and the wait grows to 170 cycles at 16 and 666 at 1. It also runs the receiver and through path on a
stream of back-to-back through frames, where a single stall of ``thru_out_ready`` cut a frame at 30
core cycles and never at 29 or less, over eight starting phases. At the start of a frame on an idle
link the margin is smallest, and there a single stall of 26 core cycles never cuts (receiver, Stall
margin). Note that a neighbour built like this block breaks the ``thru_out_ready`` rule while its
tunnels are busy. Between two such blocks, through frames are therefore cut under sustained load,
and the tunnels' replay at the far zone recovers them.

A frame that has started on ``thru_out_`` always ends with ``thru_out_last``, except on a core reset.
It is ended early, with a complemented CRC word as its last word, in these cases:

* The neighbour takes words more slowly than the link delivers them, for longer than the receive
  FIFO can cover. A single stall of 27 core cycles at a frame's start, or of 30 in a stream of
  frames, can do this (above), and so does a neighbour that is slower on average than the link,
  once its backlog passes the FIFO's margin of 22 words. For example, a neighbour that takes a word
  in four cycles of five (92 million words per second) falls behind a stream of back-to-back
  through frames at about 0.07 words per core cycle, and a frame is cut after about 400 core cycles
  of such a stream.
* The words of the frame stop coming from the link. A loss of lock, or a ``link_rx_rst_n`` pulse,
  ends the frame within about 20 core cycles, once the neighbour has taken the words ahead of it.
  A frame whose words stop with the lock held is ended after 192 core cycles (1.67 us) without a
  word.

A cut frame fails its CRC at the next hop and is counted in ``THRU_TRUNCATED``. If the whole frame is
still inside the block when it is given up, nothing of it leaves and it is counted the same way.

A frame from ``thru_in_`` ends on the link with its own last word, except when its words stop for
192 core cycles (1.67 us) while the mux serves it. The block then ends it on the link with a
complemented CRC word, counts it in ``THRU_TRUNCATED``, and drops the words that follow up to and
including the next ``thru_in_last``. A neighbour that is reset in mid-frame therefore loses that
frame and the next one, and the tunnels behind the mux go on.

A core reset of this block resets the through path with the rest of the core. ``thru_out_valid``
falls at once, even in mid-frame, and no ``thru_out_last`` follows for that frame. The next word
that the neighbour sees after the reset is the H0 of a new frame. The neighbour must therefore drop
an unfinished frame from ``thru_out_`` when this block's ``core_rst_n`` is asserted, or end it with
a bad CRC after its own gap limit. In the other direction, after a core reset the next word on
``thru_in_`` starts a frame, so the rest of a frame that the reset cut goes out as a frame of its
own and fails its CRC at the next hop.

UTMI+ ports (south)
-------------------

Each port N (0 to 3) is a UTMI+ Level 0 port with an 8-bit data path on ``utmi_clk``, working in
high-speed mode only.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``utmiN_tx_data[7:0]``, ``utmiN_tx_valid``
     - out
     - transmit byte, held until ``utmiN_tx_ready``
   * - ``utmiN_tx_ready``
     - in
     - the PHY takes the byte
   * - ``utmiN_rx_data[7:0]``, ``utmiN_rx_valid``
     - in
     - received byte
   * - ``utmiN_rx_active``
     - in
     - a packet is being received
   * - ``utmiN_rx_error``
     - in
     - the packet is bad, and is dropped
   * - ``utmiN_line_state[1:0]``
     - in
     - line state, registered; the link state machine reads it for bus reset, chirps, suspend and
       resume, and a change opens the proxy's clock gate
   * - ``utmiN_op_mode[1:0]``, ``utmiN_xcvr_select[1:0]``, ``utmiN_term_select``, ``utmiN_suspend_m``
     - out
     - set by the link state machine (:doc:`integration`, USB ports and software); after reset 00,
       01, 1 and 1, full speed with the pull-up on and not suspended

The proxy answers a token within at most 8 ``utmi_clk`` cycles from the cycle in which its last
byte is on ``rx_data`` to the first cycle of ``tx_valid``. The exact latency is in :doc:`plan`,
section port_proxy. The PHY pin order of each port's group, west to east, is in
``constraints/utmi_pin_order.txt``, which the floorplan reads.

AHB-Lite (north)
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``
     - in
     - address phase
   * - ``ahb_hwdata[31:0]``
     - in
     - write data
   * - ``ahb_hready``
     - in
     - the bus is ready
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - data phase response
   * - ``ahb_irq``
     - out
     - level interrupt, OR of the enabled ``IRQ_STATUS`` bits

.. include:: units/registers.rst
