packet_mux
~~~~~~~~~~

The packet mux picks the next frame for the link from five sources: the four tunnels (sources 0 to
3) and the through path (source 4). The tunnels share the link by deficit round robin, and the
through path gets the slot after every tunnel frame when it has a word waiting. The mux passes the
words of the chosen frame to the framer, one per cycle, from a single output register.
A through frame whose source stops in mid-frame is ended on the link after 192 cycles. The mux runs
on the link region's gated core clock (``u_cg_link``).

Ports
^^^^^

The per-tunnel buses are packed arrays indexed by tunnel, so ``tx_length[N]`` is
``tx_length[8N+7:8N]`` of the flat vector and ``tx_data[N]`` is ``tx_data[32N+31:32N]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - gated core clock of ``u_cg_link``, core reset
   * - ``tx_request[3:0]``, ``tx_length[3:0][7:0]``
     - in
     - a tunnel has a frame ready, and its length in words without the CRC word
   * - ``tx_grant[3:0]``
     - out
     - one-cycle pulse: the tunnel sends its frame now
   * - ``tx_valid[3:0]``, ``tx_data[3:0][31:0]``, ``tx_last[3:0]``
     - in
     - frame words of a granted tunnel, ``tx_last`` on the last word before the CRC
   * - ``thru_valid``, ``thru_data[31:0]``, ``thru_last``
     - in
     - through frame words from ``through_path``, the last word being the frame's own CRC
   * - ``thru_ready``
     - out
     - register, the mux takes the through word offered in this cycle
   * - ``drr_quantum[7:0]``
     - in
     - register ``DRR_QUANTUM``, held stable by the configuration handshake
   * - ``out_valid``, ``out_data[31:0]``, ``out_last``, ``out_start``, ``out_needs_crc``
     - out
     - registered word for the framer, with its first-word, last-word and CRC flags
   * - ``out_cut``
     - out
     - register, one-cycle pulse: the framer ends the open through frame with a bad CRC word
   * - ``free_words[5:0]``, ``framer_ready``
     - in
     - free transmit FIFO entries (0 to 32) and the through-word room flag from the framer
   * - ``busy``
     - out
     - register, a frame is being sent or a source is waiting
   * - ``thru_stopped``
     - out
     - register, one-cycle pulse for each through frame ended after its source stopped

Arbitration
^^^^^^^^^^^

Each time the link is free for a new frame, the mux first looks at the through source. A through
frame goes next when the through path offers a word, unless the frame that went last was also a
through frame and some tunnel has ``tx_request`` set. In that case, and whenever no through word
waits, the slot goes to the tunnels. A register (``thru_slot``) holds the kind of the last frame
started. Through frames therefore take at most every other slot while the tunnels have work, and
follow one another without a gap while the tunnels are idle. Transit traffic goes first, as is
usual on a ring, so the neighbour never waits for more than one tunnel frame.

Among themselves the tunnels keep a deficit round robin. A turn pointer visits them in the order
0, 1, 2, 3 and back to 0. On the first cycle of a visit to a tunnel with a request, ``drr_quantum``
is added to its deficit counter. The tunnel fits when ``tx_length`` is at most its deficit. The mux
then grants the frame, subtracts its length and, when the frame has ended (and a through frame has
gone, if one was waiting), looks at the same tunnel again. When the tunnel does not fit, its
remaining deficit is kept and the turn moves on. A tunnel without a request at its visit has its
deficit cleared, so an idle tunnel does not build up credit. Each visit without a grant takes one
cycle. A through frame does not move the turn, so the round goes on where it stopped. With the
reset quantum of 134, a tunnel sends one frame of up to 134 words per round.

A tunnel's next request passes two registers before the mux can see it. With ``tx_last`` in cycle
L, the tunnel's ``tx_request`` is high in L + 1 and ``request_q`` in L + 2, while ``request_q``
in L + 1 still shows the request that the grant took down. The mux therefore does not choose in
L + 1 (register ``after_tunnel``) and keeps the turn and the deficit. In L + 2 it grants again if
the request is there and the deficit covers it, and otherwise moves on as above. A through word
that waits in L + 1 still goes first. For example, with a quantum of 134, a tunnel that replays
three frames of 10, 15 and 21 words sends all three in one visit, even while another tunnel waits
with a 133-word frame.

Through frames carry no deficit. Their share is set by the alternation alone, so with every source
backlogged the through path gets half the frame slots and each tunnel an eighth.

``tx_request`` and ``tx_length`` are registered on entry, and the grant is registered again, so a
request seen in cycle r is granted in cycle r + 2 at the earliest. The tunnel must hold
``tx_request`` until it sees ``tx_grant``, and must not raise it again before the cycle after its
``tx_last``. A request raised later than that cycle finds the turn gone.

Tunnel frames
^^^^^^^^^^^^^

A tunnel frame is granted only when ``free_words`` is at least 18. Until then the turn waits at the
tunnel. The level lies between two limits, both taken from the pipeline for the longest frame of
134 words (five header words, 128 payload words and the CRC word).

Overflow sets the lower limit. ``free_words`` is registered from the write pointer, so in the grant
cycle c it shows every write up to c - 1, and the CRC word of the frame before can be written in c
itself. With F entries shown free the FIFO therefore holds at most 33 - F words in cycle c. The
grant register and the tunnel's register put H0 into the FIFO in c + 4 and the CRC word in
c + 137. In those 137 core cycles (1,191 ns with the core clock 300 ppm fast) the link, 300 ppm
slow, has at least 119 cycles. One of them carries the start word, so it reads at least 118
words, and the FIFO holds at most 33 - F + 134 - 118 = 49 - F words. That fits the 32 entries for
F of 17 or more.

An empty link between back-to-back frames sets the upper limit. ``free_words`` trails the reads by
four to five words, because the read pointer crosses a four-stage synchronizer on the core clock
and the count is registered, so at a grant with F shown free at least 32 - F - 5 words are still
to be read. The new H0 is readable on the link side about 75 ns after the grant (four core cycles
to the FIFO, then the four-stage write pointer synchronizer on ``link_tx_clk``), and the link
reads 7 or 8 words in that time. The link therefore stays busy for F up to about 20. In a
simulation of the mux and framer with four backlogged tunnels, 20 left no idle word between
frames at any clock phase or at 300 ppm either way, and 21 left one idle word before most frames.

We take 18, which leaves one entry to spare against overflow and two levels against an idle link.
Back-to-back tunnel frames then leave with no idle word between them, one per 135 link cycles, and
a tunnel frame never waits for room once it has started. The same simulation, with through frames
between the tunnel frames, never filled more than 26 entries.

After ``tx_grant`` the mux takes every word with ``tx_valid`` from the granted tunnel, from the
cycle after the grant on, and ends the frame on ``tx_last``. A word taken in cycle w is on
``out_data`` in cycle w + 1, with ``out_start`` on the first word and ``out_needs_crc`` on every word.
The first word may come any number of cycles after the grant (the tunnels send it in the next
cycle), but the words of a frame must follow one another without a gap, because the link sends
them as they come. The frame may be shorter than ``tx_length``. Other tunnels' ``tx_valid`` is
ignored.

In the cycle after a tunnel's last word is on ``out_*``, ``out_valid`` is always 0. The framer
writes the CRC word in that cycle. A new grant or through word follows from the next cycle.

Through frames
^^^^^^^^^^^^^^

While it serves the through source, the mux sets ``thru_ready`` whenever ``framer_ready`` was 1 in the
cycle before, and moves one word per cycle for which ``thru_valid`` and ``thru_ready`` are both 1. The
first word after a ``thru_last`` has ``out_start``, and ``out_needs_crc`` is 0. A through frame is
never split. Once its first word has moved, the mux stays with the through source until
``thru_last``, even when ``thru_valid`` drops in between (the PCS then sends idle words inside the
frame). Only a source that stops ends it early (below).

A through word that arrives just after a tunnel frame has started waits for the rest of that
frame, and one that arrives during a through frame waits for that frame and one tunnel frame with
its wait for room. The through path fills meanwhile and ``thru_in_ready`` stays low.
:doc:`interface` gives the longest such wait, 159 core cycles.

Source stop
^^^^^^^^^^^

A neighbour that is reset in mid-frame never sends the rest of its frame, and a mux waiting for it
would hold back all four tunnels. The mux therefore counts the cycles in a row in which it serves an
open through frame and ``thru_valid`` is 0. In the 192nd such cycle, the receiver's limit for the
same case, it ends the frame:

* the frame is closed, ``sending`` falls and the tunnels get the next slot
* ``out_cut`` pulses, and the framer writes the complement of the correct CRC of the words sent as
  the frame's last word, so the frame fails its check at the next hop
* ``thru_stopped`` pulses once, which ``THRU_TRUNCATED`` and its interrupt bit count

From then on the mux drops every word that the through path offers, with ``thru_ready`` held at 1,
up to and including the next word with ``thru_last``, and only then offers the through source a
slot again. The words dropped are the rest of the cut frame if the source was only slow, or the
first frame of a neighbour that was reset, which loses one more frame that way. The end-to-end
replay of the tunnel at the far zone recovers both. Gaps inside a healthy frame stay far below the
limit (:doc:`interface`, Through port).

An open through frame keeps ``busy`` at 1, so the link gate stays open while the count runs. The
dropping itself raises no busy flag. A word offered by the through path wakes the link region
(``clock_control``), and the mux takes it on that edge.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Description
   * - turn
     - 2
     - 0
     - tunnel under the turn pointer
   * - visited
     - 1
     - 0
     - the quantum has been added for this visit
   * - after_tunnel
     - 1
     - 0
     - the cycle after a tunnel frame's last word, in which the mux does not choose
   * - sending
     - 1
     - 0
     - a frame is in progress
   * - thru_slot
     - 1
     - 0
     - the last frame started (the one in progress while ``sending``) is a through frame
   * - tunnel deficit (x4)
     - 9
     - 0
     - unsigned, at most 255 plus the quantum
   * - gap count
     - 8
     - 0
     - cycles in a row without a through word in an open through frame
   * - dropping
     - 1
     - 0
     - words are dropped up to the next ``thru_last``

Corner cases
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - ``drr_quantum`` is 0
     - no tunnel ever fits, and after the first through frame nothing more is sent while a tunnel
       has a request, so the register must not be written with 0
   * - the granted frame is shorter than ``tx_length`` (a restart in the tunnel)
     - the frame ends on ``tx_last``, and the deficit is charged with ``tx_length``
   * - ``free_words`` below 18 at a tunnel's visit
     - the turn stays at the tunnel, with the quantum added once, until there is room. A through
       word that arrives meanwhile goes first, if the last frame was a tunnel frame
   * - ``framer_ready`` low while serving the through source
     - ``thru_ready`` is 0 and the mux waits
   * - ``thru_valid`` low for 192 cycles inside a through frame
     - the frame is ended with a bad CRC and counted, and its rest is dropped (Source stop)

Reset
^^^^^

``rst_n`` clears the turn to tunnel 0, ``thru_slot``, ``after_tunnel``, every deficit, the request
registers, ``tx_grant``, ``thru_ready``, ``out_valid``, ``busy``, the gap count, the dropping flag,
``out_cut`` and ``thru_stopped``. ``out_data`` has no reset.
