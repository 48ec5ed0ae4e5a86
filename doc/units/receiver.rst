receiver
~~~~~~~~

The receiver takes the PCS receive stream, finds the word alignment, and passes the frame words
through the receive FIFO (``receive_fifo``, 32 entries) to the core clock. On the core side, behind
``u_cg_link``, it checks each frame and routes it by its hop field. A frame for this zone (hop 0)
goes to the tunnels on a shared bus, and a frame for another zone leaves cut-through on the through
bus with its hop field decremented and its CRC word corrected. The receiver never holds back the
PCS. On the link side, the FIFO's write side runs on a clock gate of its own that idle words never
open.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - gated core clock of ``u_cg_link``, core reset
   * - ``clk_free``
     - in
     - ungated ``core_clk``, for the FIFO pointer synchronizer, ``link_wake`` and ``link_up``
   * - ``link_rx_clk``, ``link_rx_rst_n``
     - in
     - recovered clock and its domain's reset
   * - ``scan_en``
     - in
     - test enable of the write-side clock gate and of the receive FIFO's row gates
   * - ``core_raw_rst_n``, ``link_rx_raw_rst_n``
     - in
     - raw resets, each seen by the other side of the receive FIFO as a synchronized level
   * - ``pcs_rx_data[31:0]``, ``pcs_rx_ctrl[3:0]``, ``pcs_rx_valid``, ``pcs_rx_locked``
     - in
     - PCS receive port, ``pcs_rx_locked`` asynchronous
   * - ``rx_valid``, ``rx_data[31:0]``, ``rx_first``, ``rx_tunnel[1:0]``, ``rx_end``, ``rx_crc_ok``
     - out
     - registered tunnel bus
   * - ``thru_valid``, ``thru_data[31:0]``, ``thru_last``
     - out
     - registered through bus to ``through_path``
   * - ``thru_ready``
     - in
     - ``through_path`` takes the word
   * - ``link_up``
     - out
     - ``pcs_rx_locked`` after two ``clk_free`` flops
   * - ``rx_wake[3:0]``, ``thru_wake``
     - out
     - registers, a frame for tunnel N or for the through bus is coming
   * - ``link_wake``
     - out
     - register on ``clk_free``, the receive FIFO is not empty
   * - ``busy``
     - out
     - register, words are in the core side
   * - ``crc_error``, ``thru_truncated``, ``frame_received``
     - out
     - one-cycle event pulses

Alignment
^^^^^^^^^

The PCS word boundary may be off by k byte lanes. Idle and start words carry exactly one control
character, so the aligner looks for words whose ``pcs_rx_ctrl`` has a single bit set, in a lane
holding ``8'hBC`` or ``8'hFB``. When two such words in a row give the same lane, that lane becomes
the rotation and the aligner is locked. A later pair that agrees on another lane moves the rotation.
The aligned word starts at that lane of one received word and ends in the next, so it is complete
one valid word later. Cycles with ``pcs_rx_valid`` low are skipped everywhere.

Aligned words are sorted as follows:

.. list-table::
   :header-rows: 1

   * - Aligned word
     - Action
   * - ``ctrl`` ``4'b0000``
     - frame word, written to the FIFO, flagged as a first word if a start word came before it
   * - ``ctrl`` ``4'b0001``, lane 0 ``8'hBC``
     - idle, dropped (idle words between a start word and H0 keep the first-word flag)
   * - ``ctrl`` ``4'b0001``, lane 0 ``8'hFB``
     - start, dropped, and the next frame word is flagged as a first word
   * - anything else
     - written to the FIFO as an error entry

Nothing is written while ``pcs_rx_locked`` (after two ``link_rx_clk`` flops) is low or the aligner is
not locked. When ``pcs_rx_locked`` falls, the aligner unlocks and writes one error entry, which
closes any frame that was open. A FIFO entry is 34 bits: the first-word flag, the error flag and
the word.

Receive FIFO
^^^^^^^^^^^^

The FIFO is written on ``link_rx_clk`` behind the write-side gate (below) and read on ``clk``, with
Gray pointers and the write pointer synchronizer on ``clk_free``. It has no full flag. The core side
reads one entry per cycle at 115 MHz, faster than the link can write, so the FIFO only fills while
the core side waits for the through path. The core side sees the fill level through the
synchronizer and one more register, which puts it three to six words behind the true level while
words arrive. When a through word has waited and the level it sees is 24 or more, the through
frame is given up (see Stall margin below), and from then on the core side reads at full speed
again. The FIFO therefore never holds more than 30 entries. The same level also covers a neighbour
that is slower on average than the link for a while, but not for ever. Frame words arrive at up to
100/115 = 0.87 per core cycle, so a neighbour that takes a word in four cycles of five falls behind
a stream of back-to-back through frames by about 0.07 words per cycle, and a frame is cut about
400 core cycles after the first word is offered.

Each of the 32 entries is written on a ``link_rx_clk`` row gate of its own
(``u_receive_fifo.gen_row[i].u_cg_row``), opened by its write strobe, and the core side reads
through registered one-hot word selects, as in ``async_fifo`` (see the wrappers).

Write-side gate
^^^^^^^^^^^^^^^

The write pointer and the storage of the receive FIFO (1,100 flops in synth-gates) run on
``u_cg_receiver``, a ``clock_gate`` on ``link_rx_clk`` with its test enable on ``scan_en``. Its
enable is the aligner's write strobe ORed with the clear of the write half's reset handshake:

* every entry (a frame word, an error entry, or the error entry that closes a frame when the lock
  falls)
* ``wr_clear`` of the receive FIFO, which clears the write pointer after a reset of the core side

With the clear in the enable, the pointer is cleared on the same edges as on a free clock, and the
reset handshake keeps its timing.

The aligner, the lock synchronizer, and the write half's ``crossing_reset`` with its synchronizers
stay on the free ``link_rx_clk``. The FIFO takes that clock on its ``wr_sync_clk`` port and gives out
``wr_clear`` for the enable. The write strobe is a compare on the aligner's word register, a few gate
levels, which leaves most of the 10 ns period for the enable path. The link carries idle words
whenever it has no frame, and those never reach the FIFO, so on an idle link the gate is shut and
only the aligner's registers are clocked. The row gates of the storage words sit below this one.

Frame check and routing
^^^^^^^^^^^^^^^^^^^^^^^

Each FIFO entry goes into the check stage. A first word is H0 and opens a frame of 5 + length + 1
words. The frame's CRC (``crc32_word``) runs over the header and payload words and is compared with
the last word.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - H0 with length above 128
     - the frame is dropped at once and counted in ``crc_error``, and its words are skipped
   * - hop 0
     - the frame goes to the tunnel bus
   * - hop not 0
     - the frame goes to the through bus
   * - a first word or an error entry inside an open frame
     - the open frame is closed as bad and counted in ``crc_error``, and a first word then opens
       the next frame in the following cycle
   * - a frame word outside any frame
     - skipped

Tunnel bus
^^^^^^^^^^

Every header and payload word of a hop-0 frame is on the bus with ``rx_valid`` for one cycle, H0 with
``rx_first``. After the last payload word, when the CRC word has been checked, ``rx_end`` is high
for one cycle with ``rx_valid`` low and ``rx_crc_ok`` giving the result. A frame closed as bad ends
with ``rx_end`` and ``rx_crc_ok`` 0 as well. ``rx_tunnel`` is the tunnel field of the frame's H0 with
every word and with ``rx_end``. The bus never waits, and ``rx_valid`` may drop between words while
the FIFO is empty. Only one frame is on the bus at a time, and a frame's ``rx_end`` always comes
before the next frame's ``rx_first``.

A word reaches the bus four cycles after it is in the check stage. ``rx_wake[N]`` rises in the
cycle in which H0 of a frame for tunnel N enters the check stage, so it leads H0 on the bus by at
least four cycles. It stays high until the cycle of that frame's ``rx_end``, and falls after it
unless another frame for tunnel N follows.

With the FIFO empty, a frame word on ``pcs_rx_data`` reaches the tunnel bus after three
``link_rx_clk`` cycles of input register, alignment and sorting, the pointer synchronizer (four or
five ``clk_free`` cycles), the check stage and the four bus stages.

Through bus
^^^^^^^^^^^

Through words go from the check stage into a four-entry queue whose head drives ``thru_valid``,
``thru_data`` and ``thru_last``. H0 leaves with the hop field one lower. The last word is the
received CRC word XOR the change that the new hop field makes to the CRC. That change is found by
running a second CRC, from zero, over the H0 difference followed by zero words, so a frame that
arrived with a bad CRC leaves with a bad CRC. A through frame's own CRC is not checked here and is
not counted.

``thru_wake`` rises in the cycle in which a through H0 enters the check stage and stays high while
the frame is open or the queue holds words. ``thru_valid`` is set in the cycle after the queue
takes a word, and it holds, with its data, until the word is taken. It does not wait for the
register gate, because ``through_path`` takes a word only on its registered ``rx_ready``, which
rises once that gate has opened for ``thru_wake``. With both gates shut before the frame, H0 is on
``thru_out_`` five cycles after it enters the check stage.

One queue entry is kept for a frame's last word, so a started frame can always be closed. A through
word waits in the check stage while the queue has fewer than two free entries. If it is still
waiting when the FIFO level seen reaches 24, the receiver gives the frame up and ``thru_truncated``
pulses. If none of the frame has left, the whole frame is dropped. Otherwise the frame is closed at
once with a last word that is the complement of the correct CRC of the words sent, so it fails at
the next hop, and the rest of it is skipped. A through frame closed as bad by a first word or an
error entry ends the same way.

Stall margin
^^^^^^^^^^^^

The give-up level of 24 keeps the receive FIFO from overflowing with two entries to spare. The
level seen misses at most four words still in the synchronizer and one more in its register, and
one more word arrives before the core side reads faster, so the FIFO holds at most 24 + 6 = 30 of
its 32 entries.

The same level lets the neighbour stall ``thru_out_ready`` for 25 core cycles anywhere in a frame.
Downstream of the FIFO the block holds eight words: the check stage, three queue entries (the
fourth is kept for the last word) and the two slices of ``through_path``. While words arrive the
level seen is at least three words low, so nothing is given up with 26 words or fewer in the FIFO,
and the block holds 34 words before a cut. The start of a frame is the worst point. When H0 enters
the check stage, about six more words are already in the FIFO (the write pointer synchronizer and
the link gate's wake), and when word 0 is first offered on ``thru_out_`` about ten words are inside
the block. A stall of S cycles from there brings in 0.87 S more, and 10 + 0.87 S stays within 34
for S up to 27, so a stall of 25 cycles leaves two words to spare. Later in a frame the path has
worked off part of that backlog at 0.13 words per cycle. A single stall of 26 core cycles never
cuts a frame, wherever it starts, and one of 27 can cut at a frame's start.

Source stop
^^^^^^^^^^^

A frame that has started on the through bus must end, or the neighbour's mux waits in mid-frame for
ever. The receiver therefore ends any open frame whose words stop coming. A gap counter runs while a
frame is open and the check stage is empty, and clears with every word. The frame is closed as by
an error entry when the counter reaches the limit below. A through frame then ends with the
complemented CRC word and ``thru_truncated`` pulses, and a hop-0 frame ends with ``rx_end`` and
``rx_crc_ok`` 0.

.. list-table::
   :header-rows: 1

   * - Condition
     - Limit
   * - words stop, lock held
     - 192 core cycles (1.67 us)
   * - ``link_up`` low, or the crossing reset seen, since the frame opened
     - 8 core cycles

Inside a healthy frame the words come from the FIFO at the link rate. The gaps seen here are one
or two core cycles (the clock ratio, PCS skip cycles and the pointer synchronizer). Longer gaps
come only from idle words inside a through frame, where a block upstream had ``thru_in_valid`` low.
The interface limits such a gap to 32 core cycles, and each block on the way adds only a few cycles
of synchronizer jitter, so even a frame that has crossed all 15 hops stays well below 192 cycles.
A larger limit would hold the neighbour's mux longer for nothing.

A loss of lock and a reset of the crossing each tell us that nothing more of the frame will come.
The words already written before the lock fell still arrive back to back, and the counter starts
after the last of them, so 8 cycles are enough. The crossing reset is the receive FIFO's
``rd_peer_reset`` level, which its ``crossing_reset`` raises two ``clk_free`` edges after
``link_rx_rst_n`` falls and holds until the handshake is complete. It empties the FIFO but leaves
the core side, so the frame state survives it and the frame can be ended. When the lock falls while
``link_rx_clk`` still runs, the aligner's error entry usually closes the frame first.

Events
^^^^^^

.. list-table::
   :header-rows: 1

   * - Event
     - One pulse for each
   * - ``frame_received``
     - hop-0 frame that ends with a good CRC
   * - ``crc_error``
     - hop-0 frame with a CRC mismatch, frame dropped for a length above 128, or open hop-0 frame
       closed by a first word, an error entry or a source stop
   * - ``thru_truncated``
     - through frame cut short or dropped because the through path held it too long, or cut short
       by a first word, an error entry or a source stop

Reset
^^^^^

``rst_n`` is the core reset. It empties the check stage, the bus stages and the through queue,
closes any open frame without ending it on either bus, and clears the wake, busy and event
registers. ``link_rx_rst_n`` unlocks the aligner and clears the write pointer without a clock edge. Each side
of the receive FIFO is reset by its own domain, and the FIFO's reset handshake empties both ends after a reset of either domain (see
``crossing_reset``). The core side learns of a ``link_rx_rst_n`` as a synchronized level, which
opens the link gate and empties the FIFO. The rest of the core side is not cleared, and an open
frame is ended as a source stop. After a reset the aligner needs two idle or start words to lock,
and the frame in progress on the link is skipped up to the next start word.
