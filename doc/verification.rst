Verification
============

The top-level testbench (``tb/istres_utr_tb.sv``) drives istres-utr only at its ports, and it was
written from the specification. A UTMI+ PHY and host model (``tb/usb_host.sv``) runs each of the
four ports, a far-zone link partner (``tb/far_end.sv``) talks the PCS coding and runs the link
protocol of :doc:`plan` for each tunnel, a neighbour model (``tb/thru_port.sv``) serves the through
port, and an AHB-Lite master (``tb/ahb_master.sv``) reads and writes the registers. The reference
model (``model/reference.sv``) holds the CRCs, the frame format and the far zone's tunnels, and the
scoreboards are in ``tb/bench_pkg.sv``. The first mismatch prints ``BENCH FAIL`` with its reason and
ends the run, and a watchdog ends a hung run.

What the models check
---------------------

The far end checks every frame our block sends: the PCS words (idle, start, no idle inside a
tunnel frame), the CRC, every header field, the sequence numbers, that a go-back comes only after a
NAK or a full replay timeout since the last DATA frame or acknowledgment, that a replayed frame
carries the content of the original, that no frame goes out again well after its acknowledgment,
that acknowledgments never run ahead of what was sent, that credits never exceed the free slots
or the slots the host has read, and that NAKs without a gap are probes at most one per timeout.
Each OUT frame is matched to the packet the host had accepted, and each IN packet the host reads is
matched to the frame the far end sent for that endpoint, in order and exactly once. After every
restart the far end takes our granted counts from the H1 of our RESYNC or RESYNC_ACK and assumes
none of its own. It puts its acknowledgment count at the time it builds an IN DATA frame into
H3[7:0], which a replay keeps. It accepts a RESYNC with the bus reset flag only after a bus reset
on that port, and then returns every far device of the tunnel to DATA0. A SETUP that our tunnel
holds for credit may arrive late, but never before the far end has granted that credit.

Restarts and link loss are checked as the plan's section Link loss states. After a core reset or
an ``ENABLE`` rise nothing but a RESYNC may come first, and a RESYNC at any other time fails the
run. A relock restarts nothing, so the far end expects our sequence numbers to go on, and each
tunnel that was up must send its probe within 10 us of the link-up. Every NAK that the far end
delivers to an up tunnel must be answered by a replay or a CONTROL frame within 10 us. The far end
times a replay by the start of the frames on the link, and it counts an acknowledgment as having
restarted our timer only when it left 2 us or more before the replay, because one still on its way
restarted nothing.

The far end models a line break as the PCS would see it. Its words stop at once, the frame it was
sending is lost, and 100 ns later ``pcs_rx_locked`` falls. In the runs with an outage both ways it
also drops whatever our block sends until the link is back. When the link returns, it sends idle
words for 24 cycles before the next frame, so that our aligner can lock, and each far tunnel that
is up sends its own probe ahead of any DATA frame. The far end hands the acknowledgment and credits
of a frame to the scoreboards only when the frame's last word is out, so counts in a frame cut by
the break are never taken as delivered.

The host model checks every proxy answer against the states the proxy may be in, since the far
end's acknowledgments and credits reach the proxy with some delay. It keeps a table of the eight
endpoint contexts per port that the block is built with (``EP_CONTEXTS``), taking one for every
token it sends, as the proxy does, and expects NAK (no answer for SETUP) for an endpoint without a
context once all eight are in use. It follows the pending flags, the toggles (which move on an
OUT_ACK, a flush or a standard request), the queue of three OUT packets with room for one more
SETUP, and the proxy's mirror of the far-end credits, which a SETUP does not need. Every answer must start exactly 7 ``utmi_clk`` cycles after the last byte of
the host packet, as the proxy section of :doc:`plan` states, and never later than 8. The PHY model
keeps ``rx_active`` low one cycle after the last byte and leaves at least ten cycles before a DATA
packet, within the two rules the proxy section gives for the host side.

The PHY model shows the bus on ``line_state``: J while the bus is idle with the full-speed pull-up
on (``term_select`` 1), SE0 while it is idle in high speed, K while the proxy chirps (``op_mode``
10 with ``tx_valid``), and otherwise whatever the host drives (the reset SE0, its K and J chirps, a
resume K). Only the four sets of PHY controls of a high-speed device are allowed (full speed,
chirp, high speed and suspended), and 3 us of SE0 on a port attached at full speed fail the run
unless the step meant a bus reset.

The neighbour model checks that ``thru_out_`` holds its word while ready is low, that every
through frame arrives whole, and that a frame which may be cut arrives as a prefix of the frame
sent, ending with exactly the complement of the correct CRC of the words before it. A frame cut on
the link before its first words crossed, or given up whole, may be missing. The far end judges a
through frame from ``thru_in_`` that ends before its length in the same way, when the scenario
has allowed the cut. As a source, the neighbour can stop in mid-frame after a given word and then
either send the rest late or give the frame up and go on with the next one, as a neighbour that
was reset would. A frame that the mux must drop after such a stop fails the run if any of it
reaches ``pcs_tx``.

Runs
----

Every run prints ``BENCH PASS`` as its last line when all checks held. The figures in the Status
column come from the bench check of the sign-off command on the working tree of commit 67f3cba's
RTL with the extended bench, which passed 19 of 19 items in 575 s. For each run the column gives
the simulated time and the CPU time that Verilator reports. Sign-off runs the twelve four at a
time, and this check ran beside a layout job (load average about 11), so the times are those of a
loaded machine. Together the twelve runs took 96 s for 11.7 ms of simulated time.

That is more than the aim of 40 s for all twelve runs, mostly because of the link-state steps of
``test=idle``. They are 5.9 ms of its 6.1 ms and so nearly all of its 47.7 s. USB 2.0 sets their
length, because a device detects suspend, or a bus reset from high speed, only after 3 ms of bus
idle, and each reset handshake lasts over 1 ms (1.1 ms of chirp K and six host chirps of 40 us).
The bench simulates about 120 us per second in this check, 128 us in ``test=idle``.

Sign-off builds the bench with ``OPT_FAST=-O1 OPT_GLOBAL=-O1``. Each test runs from an initial
block of its own, so that Verilator makes a C++ function of each. With every test inlined into the
one function of the main initial block, the build took about half an hour. In the check above
Verilator's own step took 16 s and the first runs started 8 min 22 s after it began. The logs do
not time the C++ compile. Since the runs follow the build four at a time, the check's 575 s less
its longest run (47.7 s) bound the build at 527 s. The mutation figures are in
:doc:`../runs/mutants`.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Review finding
     - Status
   * - ``test=workload``
     - three 512-byte OUT and IN packets on each port, 16 through frames each way, prints
       ``FIGURE frame_cycles`` and the window ``load_from_ns`` to ``load_to_ns``, checks that the PCS
       carries frames in at least 95% of the cycles while the through source is backlogged, and
       ``TX_FRAMES`` and ``RX_FRAMES`` equal to the frames the far end saw and sent. It notes the
       longest wait on ``thru_in_ready`` during the load, which ``test=through`` checks. Then
       the steps for mux pacing and deficit round robin (Link-side steps)
     - 4
     - passes, ``frame_cycles`` 134, longest ``thru_in_ready`` wait 158 cycles, 231 us in 2.5 s
   * - ``test=idle``
     - links up and every tunnel idle for three timeouts, no frame at all on the PCS (no probe,
       nothing on ``thru_out_``), window ``idle_from_ns`` to ``idle_to_ns``, every event counter at 0.
       Then three bulk IN frames fill tunnel 1's general slots, the link stays idle for four
       timeouts so the gate can close, and the host reads them: the far end must hold three new
       credits within 10 us and its next three frames must reach the host, with no DATA frame from
       tunnel 1. The same with tunnel 2 and a ``utmi_rst_n`` instead of the reads, followed by two
       OUT packets on port 2. Last, with ``LINK_CHANGE`` enabled and no AHB transfer for two
       timeouts, ``pcs_rx_locked`` falls: ``ahb_irq`` must rise within 100 ns, and ``STATUS`` must
       then read ``LINK_LOCKED`` 0 with every ``TUNNEL_UP`` bit still set. Then the link states
       and the slots that the host leaves (Proxy-side steps)
     - 22
     - passes, ``ahb_irq`` 76 ns after the lock fell, 6.11 ms in 47.7 s
   * - ``test=link``
     - a corrupted and a lost IN frame, our DATA frame lost, acknowledgments lost so our replay
       timer fires (``REPLAYS`` equal to the go-backs the far end saw), duplicate IN frames, 270 frames each way across the sequence wrap
       with a loss near it, relock with the lanes rotated and PCS skip cycles (no RESYNC, the far
       end's expected sequence unchanged, a probe from every tunnel), ``STATUS``, then the
       ``FAR_HOP`` step, and last a far-end probe at the grant of a new DATA frame (Link-side
       steps)
     - 6
     - passes, 647 us in 5.4 s. With the probe step, 905 us in 5.9 s in the sign-off run of the
       bench at fe32602
   * - ``test=credits``
     - an abandoned bulk IN endpoint then a control read on endpoint 0, a one-way stream of
       5,120 IN bytes acknowledged by CONTROL frames alone, two-way at zero credits, the endpoint-0
       slot full. Then a bulk endpoint blocked both ways on port 3: three unread IN slots with a
       fourth frame waiting at the far end outside its ring, and the far device holding its
       general slots after three OUT packets. Every bulk OUT and PING that the host keeps sending
       must get NAK while SETUP, a 64-byte IN data stage and the status OUT on endpoint 0 go through.
       Then on every port the far device keeps its endpoint-0 slot after a SETUP: OUT and PING to
       endpoint 0 get NAK, further SETUPs wait in the tunnel until the slot is free, and two
       endpoint-0 IN frames follow. Last, the slow control reads (Proxy-side steps)
     - 1, 5
     - passes, 516 us in 4.1 s
   * - ``test=through``
     - a through frame and a register read with the link down and every gate closed, frames both
       ways with valid gaps and ``thru_out_ready`` high in nine cycles of ten, a neighbour that takes
       a word in four cycles of five (eight 134-word frames, at least one cut, each cut or dropped
       frame counted in ``THRU_TRUNCATED``), then at nine cycles of ten again a corrupted frame
       each way leaving with the exact corrected (bad) CRC, ``thru_out_ready`` low for 8 us (one frame cut with a complemented CRC and
       counted, tunnel frames behind it delivered), a short stall that cuts nothing, a frame
       offered in each of 16 cycles after the previous one, tunnels disabled with through frames
       both ways. In every step that expects no cut the neighbour must keep to the interface's rule
       for ``thru_out_ready``: low for at most 24 cycles at a time, and never more than 22 words
       behind a link that delivers 100/115 words per core cycle (``FIGURE
       thru_out_ready_low_max``). Last, two 512-byte OUT and IN packets on every port while the
       neighbour offers 16 through frames back to back: the longest run of core cycles with
       ``thru_in_valid`` high and ``thru_in_ready`` low (``FIGURE thru_in_ready_low_max``) must be
       at most 159, the interface's bound. Then the stalls at a frame's start (Link-side steps)
     - 2, 3, 8, 12, 20
     - passes, ``thru_in_ready_low_max`` 158, ``thru_out_ready_low_max`` 12, 216 us in 2.4 s
   * - ``test=proxy``
     - bad CRC5, ``rx_error``, SOF, bad CRC16, PING and OUT to a pending context, the three-packet
       queue, toggle mismatch, IN data repeated until acknowledged, zero-length and 512-byte
       packets, a 516-byte packet, every context in use (port 1 refuses its ninth and counts it in
       ``CONTEXT_OVERFLOW``), ``utmi_rst_n`` freeing the contexts with no overflow counted. With
       ``ENABLE`` low three OUT packets on every port get NYET and are dropped by the tunnels, so
       after a ``utmi_rst_n`` each proxy holds every credit again and a fourth packet gets NYET.
       A host that addresses more endpoints than there are contexts: every port fills its eight at
       once with four OUT and four IN endpoints. Then one port after another sends IN, OUT and PING
       to new endpoints, which get NAK, and a SETUP, which gets no answer, and ``CONTEXT_OVERFLOW``
       must have grown by exactly four after each port. The endpoints that hold a context still
       move data. Last, byte, halfword, unaligned and out-of-map register accesses answered with
       ERROR and changing nothing. Then the steps for standard requests, configuration
       descriptors, restarts, stale answers, the status stage and the SETUP table (Proxy-side
       steps)
     -
     - passes, 448 us in 3.3 s
   * - ``test=resets``
     - background traffic on all ports and far-end IN data, then each reset alone for 100 ns in a
       seeded order, a through frame offered right after the core reset, an AHB write and two
       reads in the first ``hclk`` cycle after ``hreset_n`` with the reset values checked, and all
       five resets together; seeds 3 and 5. The log notes what is under way at the ports when
       each reset starts
     - 6, 7, 9
     - passes with both seeds, 657 and 661 us in 6.0 and 6.6 s
   * - ``test=reset_sweep``
     - ``utmi_rst_n`` for 100 ns started in 24 steps of 3 ns across the end of an OUT packet, and
       the next packet must reach the far end alone. ``core_rst_n`` held for 3 us with OUT and PING
       answered NAK on every port and ``REPLAY_TIMEOUT`` written meanwhile (the first RESYNC one
       new timeout after the release), then two 100 ns core resets with one far-end frame between
       them, each time with ``CRC_ERRORS`` at 0 and ``TX_FRAMES`` and ``RX_FRAMES`` equal to what
       the far end saw and sent. ``core_rst_n`` for 100 ns started in 24 steps of 8 ns from the
       last bytes of an OUT packet, and the next packet must reach the far end once.
       ``link_rx_rst_n`` for 100 ns started 0 to 280 ns after the start word of a 23-word IN frame
       in steps of 8 ns, and the frame must reach the host exactly once. ``link_tx_rst_n`` four
       times while the transmit FIFO still holds 5 to 14 words of a through frame and
       ``u_cg_link`` has shut: the frame is lost, ``pcs_tx`` must carry only idle words for 2 us,
       and then a through frame, an OUT packet on every port and an IN frame must pass with no
       relaxed window. In the third and fourth of these a second ``link_tx_rst_n`` or a
       ``core_rst_n`` comes before the traffic that opens the gate. Then an access in the first
       cycle after ``utmi_rst_n``, ``link_rx_rst_n`` and ``link_tx_rst_n`` (see Resets).
       ``hreset_n`` started in 20 steps of 8 ns after writes of ``REPLAY_TIMEOUT`` (150) and
       ``DRR_QUANTUM``: both read their reset values, the bench's timeout written in the first
       ``hclk`` cycle reads back, and at the end tunnel 3 must replay with its acknowledgments
       lost, no sooner than the bench's timeout. ``hreset_n`` started in 25 steps of 8 ns from the
       start word of a DATA frame: ``TX_FRAMES`` and ``RX_FRAMES`` must each lie between the
       frames that ended after the reset fell and those that ended after the handshake that
       follows the release (400 or 500 ns), and both count exactly afterwards.
       ``utmi_clk`` held low over a core reset and a second reset (another core reset, then
       ``utmi_rst_n``), after which every port moves data both ways. ``link_tx_rst_n``
       started in 24 steps of 8 ns from the offer of a 64-word through frame, over its first
       words in the transmit FIFO and its start word on ``pcs_tx``: no frame word may follow the
       release without its start word, and a through frame and an OUT packet must pass after it.
       The same for a tunnel frame: ``link_tx_rst_n`` started in ten steps of 8 ns from the start
       word of a 66-word DATA frame and 300 and 560 ns after it, and the frame must not reach the
       far end whole before the tunnel's replay, which delivers the packet once. Then
       ``link_rx_clk``, ``link_tx_clk``, ``core_clk`` or ``hclk`` held low over a reset and a
       second reset in nine rounds (Resets). Last, a FLUSH inside an OUT packet on every port
       (Proxy-side steps)
     - 7
     - passes, 1.78 ms in 14.4 s. Its through-frame step failed on the RTL before the framer
       change (Resets)
   * - ``test=protocol``
     - the protocol model's cases M1 to M9, P1 and P2 (``tests/cases/protocol_cases.txt``), one
       task each
     - 1, 5, 6
     - passes, 245 us in 2.5 s
   * - ``test=outage``
     - the link lost both ways for 3 us while the far end holds our OUT frame without having
       acknowledged it, tunnel 1 has three unread slots and a 512-byte IN frame for port 2 is 60
       words onto the wire. Afterwards each packet arrives once, the far end holds no credit for
       tunnel 1 beyond its free slots, and the OUT endpoint takes a new packet. A 134-word through
       frame 60 words out on ``thru_out_`` is stopped by ``link_rx_rst_n``, by its words stopping
       with the lock held, and by a loss of lock. Each must end with ``thru_out_last`` and the
       complemented CRC within the receiver's limit (24 core cycles after a reset or the lock
       falling, 216 after the words stop), a pause of 0.8 of the limit must cut nothing, frames
       after each cut must pass, and tunnel 3 must keep sending on ``pcs_tx`` meanwhile. Then
       four through frames from ``thru_in_`` with every tunnel idle for three timeouts before each
       must reach the PCS within 5 us. Last, the link comes up with twelve words that are neither
       idle nor start, followed at once by a start word and a through frame: the aligner has seen
       one control character, which does not lock it, so nothing of that frame may leave on
       ``thru_out_``, and the frames after the idle words must pass
     -
     - passes, 145 us in 1.1 s
   * - ``test=thru_stop``
     - with every tunnel idle for three timeouts, the neighbour stops a 134-word frame after 40
       words. The frame must end on ``pcs_tx`` with exactly the complemented CRC of the words sent,
       at most 192 + 24 core cycles after its last word on ``thru_in_``, and count in
       ``THRU_TRUNCATED`` and ``IRQ_STATUS`` bit 3. The neighbour then sends the rest of the frame
       late, which must be taken and dropped, and a frame after it must pass whole. A second stop
       is followed by a new frame, which must be dropped whole up to its ``thru_in_last``, and the
       one after it must pass. Last, a 512-byte OUT and IN packet on every port and a through frame
       each way
     - 19
     - passes, 71 us in 0.4 s

Around each core reset, ``ENABLE`` rise, ``link_rx_rst_n``, ``link_tx_rst_n`` and ``utmi_rst_n`` the
host accepts any answer for a while and learns the toggles again, and IN and OUT data that a
restart flushes may be lost. Frames cut on the PCS or the through port are allowed there. A relock
has no such window. Outside those windows every check is exact.

Two runs failed on the frozen RTL, in the sign-off run of the bench at commit 7fa9251.
``test=thru_stop`` failed because the mux did not yet end a through frame whose source stops. The
last step of ``test=through`` failed with ``thru_in_ready`` low for 490 cycles (642 in
``test=workload``), because the mux's turn visited all four tunnels between two visits of the
through source. The mux now serves the through source after every tunnel frame, and every run
passes in the sign-off run of the bench at commit c2152da (:doc:`../runs/through_slot`).

Link-side steps
^^^^^^^^^^^^^^^

Four steps check the packet mux, the through path of the receiver and the ``FAR_HOP`` field of
``CTRL``. A monitor in the testbench logs every tunnel frame on ``pcs_tx`` with the
``link_tx_clk`` cycle of its start word and the idle words before and inside it. Through frames are
told apart by the bench's tag in H3 and are left out. In the messages a frame is named by its
tunnel and its place among that tunnel's frames of the step, so 0a, 0b and 0c are tunnel 0's first
three.

.. list-table::
   :header-rows: 1

   * - Run
     - Step
   * - ``test=link``
     - ``FAR_HOP`` is written with ``ENABLE`` low, the far end is set to the same distance, and
       ``ENABLE`` rises, so both ends resynchronize. With ``FAR_HOP`` 2, every frame of our tunnels
       must carry hop 2, each tunnel must send at least one RESYNC, RESYNC_ACK, CONTROL and DATA
       frame, and every port then moves two OUT packets and one IN packet. ``CTRL`` must read the
       field back. The same round follows with 0
   * - ``test=link``
     - with ``REPLAY_TIMEOUT`` at its reset value of 4,096 and every frame acknowledged, the host
       sends 25 OUT packets of 1 to 8 bytes on port 1 and then on port 3. For each, the far end
       sends one probe (a CONTROL frame with NAK set and the ack of the new frame n) a set time
       after the host's OUT token, moved by half a ``core_clk`` period from one packet to the
       next over six periods either side of the grant of frame n. ``REPLAYS`` is read before and
       after each packet. Frame n must leave once, or twice for a go-back that both ``REPLAYS``
       and the far end count, and a probe that ends after the frame's start word must be a
       go-back. Each tunnel must show both outcomes
   * - ``test=workload``
     - every tunnel holds one 512-byte OUT packet (a 134-word frame) that the far end never
       acknowledges, with ``REPLAY_TIMEOUT`` 2 and ``DRR_QUANTUM`` 134, so all four request at
       all times. 13 frames in a row must start exactly 135 link cycles apart, with no idle word
       between or inside them
   * - ``test=workload``
     - tunnel 0 holds three OUT frames of 10 to 21 words and tunnel 1 three of 134 words, none
       acknowledged, with ``REPLAY_TIMEOUT`` 600 and ``DRR_QUANTUM`` 134. Whenever tunnel 0 sends
       its first or second frame, the next frame on ``pcs_tx`` must be its next one (0a 0b 0c in
       one visit)
   * - ``test=workload``
     - every tunnel holds three 512-byte OUT packets (three 134-word frames) that the far end
       never acknowledges, with ``REPLAY_TIMEOUT`` 1,800 and ``DRR_QUANTUM`` 134, so each tunnel
       replays its three frames after each timeout. Until every tunnel has sent nine frames, each
       gap before which some tunnel had a frame ready must hold no idle word, with the frames
       135 link cycles apart, and at least 16 such gaps must be seen
   * - ``test=workload``
     - the deficit step again with ``REPLAY_TIMEOUT`` 1,800 and tunnel 0's frames of 16 to 60
       bytes. Tunnel 0's third packet is sent just after tunnel 1's third, so that its first replay
       round falls while tunnel 1 has a replay pending. A replayed 0a or 0b must be followed by
       tunnel 0's next frame, and the step fails if no such round comes within 200 us
   * - ``test=through``
     - 22 through frames from the far end, one at a time across an idle link, with hop 1 to 15 and
       60 to 128 payload words. The neighbour holds ``thru_out_ready`` low once for each frame, for
       25 core cycles from the cycle in which word 0, 1 or 5 is first offered, or from 16 to 34 core
       cycles after the far end put the start word on ``pcs_rx``. Every frame must arrive whole and
       ``THRU_TRUNCATED`` must stay at 0

Whether tunnel 1 requests while tunnel 0 sends depends on the two replay timers, which the bench
cannot see. The deficit step therefore runs until tunnel 0 has sent its three frames twice between
two frames of one round of tunnel 1 (1a 0a 0b 0c 1b), which shows that tunnel 1 was waiting, and it
fails if that takes more than 100 us. The replay timeout of 600 cycles lets each tunnel send all of
its frames before it goes back. A shorter one made tunnel 1 go back to 1a before 1b could leave.
In both workload steps the far end drops its own frames to the tunnels under test. When it stops,
a tunnel may still send the replay that it had requested, up to four 134-word frames later, so the
far end allows a repeat up to 7.4 us after an acknowledgment there, and 4 us elsewhere. A replay
round cut short by the returning acknowledgments makes the tunnel's next new frame skip the
sequence numbers that the far end already took, so after each step the far end lets one DATA frame
of those tunnels skip.

A tunnel counts as ready in the first ``REPLAY_TIMEOUT`` step when it has sent an older frame than
its newest (it is within a round), or when its newest frame started at least the timeout plus 50
link cycles before. Gaps in which every tunnel waits on its timer or on a USB packet are not
checked, nor are first sends, whose packets the bench cannot time at the link. At this timeout the
two tunnels' replay rounds meet only about once in nine rounds of tunnel 0, which is why the
second step arranges the first meeting.

Each step failed on the RTL of commit 1fb4aa2, run with the bench of that commit and the step
added. The deficit step comes after the pacing step in its run, so it was run first in a copy of
the bench, not kept.

.. code-block:: text

   [639713000] BENCH FAIL: pcs_tx: tunnel 0 frame of type 3 with hop 0, FAR_HOP 2
   [143623000] BENCH FAIL: pcs_tx: 4 idle words between frames 2a and 3a, which start 139 link cycles apart, with all four tunnels backlogged
   [157233000] BENCH FAIL: pcs_tx: tunnel 0 sent its three short frames in more than one visit: 1a 1b 1c 0a 0b 0c 1a 1b 0a 1c 0b 0c 1a
   [149127000] through: stall from word 0
   [149579000] BENCH FAIL: through frame on thru_out (8 words) differs from the one sent (82 words) from word 7, last word 39cba5b1, CRC of the words before it c6345a4e

On the changed RTL all four pass. The pacing step sees one frame per 135.0 link cycles, and
``thru_in_ready_low_max`` is 158 in ``test=through``, within the interface's bound of 159. The four steps add
about 2 s to the twelve runs (0.4 to 1.2 s in ``test=workload``, 0.4 to 0.6 s in ``test=link``
and 0.8 to 1.0 s in ``test=through``, measured against the same bench without them on a machine
with a load average of about 6).

The two steps at ``REPLAY_TIMEOUT`` 1,800 were run on the current RTL with only
``rtl/packet_mux.sv`` taken from commit 695e46a, each step alone in a copy of the bench, and failed:

.. code-block:: text

   BENCH FAIL: pcs_tx: 3 idle words between frames 1a and 1b, which start 138 link cycles apart, with a frame ready
   BENCH FAIL: pcs_tx: tunnel 0 sent its three short frames in more than one visit: 1c 0c 1a 1b 0a 1c

Each also failed against its own half of the mend (a start threshold of 24 free words with the
held turn, and the threshold of 18 without it). On the current RTL both pass with seeds 1 to 7,
and ``test=workload`` takes about 3.4 s instead of 1.9 s.

The probe step checks that a NAK which finds nothing unacknowledged moves no pointer. The bench
cannot see the grant, so it times each probe from the host's OUT token and judges the trial by
what leaves on ``pcs_tx``. A probe that the tunnel takes before the grant takes effect, or in that
cycle, gives one copy of frame n. Our counts go back in a CONTROL frame, or in frame n itself when
the probe arrived while the frame was already requested, because a DATA frame also clears the
owed credit. A probe taken after the grant finds frame n unacknowledged and is a go-back, and the
copy follows about 90 ns after the frame. In the sign-off run at fe32602 the probes ended 160 to
380 ns before the start word of frame n, and the trials came out as follows.

.. list-table::
   :header-rows: 1

   * - Tunnel
     - Answered by a CONTROL frame
     - Answered by frame n
     - Go-backs
   * - 1
     - 8
     - 9
     - 8
   * - 3
     - 9
     - 10
     - 6

With ``rtl/tunnel_transmit.sv`` of commit 5d54e3d and the rest of the tree at fe32602, in a bench
built with the sign-off's Verilator options and ``-O1``, ``test=link`` stopped in the eleventh
trial on tunnel 1. The tunnel took the probe in the grant's cycle as a go-back, sent frame 13
again without counting it in ``REPLAYS``, and the far end dropped the copy as behind:

.. code-block:: text

   [708641000] tunnel 1, 4 bytes, offset -4.3 ns: probe ended 210 ns before the start word, frame 13 sent 2 times (again 90 ns later), 0 CONTROL frames after the probe, REPLAYS +0
   [708641000] BENCH FAIL: tunnel 1 sent frame 13 2 times around a probe that ended 210 ns before its start word, the far end saw 1 go-backs and REPLAYS rose by 0

The run stops at the first failure, so the trials on tunnel 3 did not run on that RTL. With the
RTL of 6246dcb every trial passes. The step adds 258 us of simulated time to ``test=link`` and
about 1.5 s of CPU time, the median of five pairs of runs against the bench of 6246dcb on a
machine with a load average of about 15.

Proxy-side steps
^^^^^^^^^^^^^^^^

These steps check the proxies' toggles after standard requests and restarts, stale answers to an
abandoned control transfer, the tunnels' tables of SETUPs, the release of slots that the host will
not read, SETUP without credit, and the link states of a port. The far end plays the far devices
here: each keeps the IN toggle of its endpoints, starts the data or status stage of a control
transfer with DATA1, follows ClearFeature(ENDPOINT_HALT), SetConfiguration and SetInterface, and
can take a set time to empty a slot. Each port runs its own step at the same time as the others.

.. list-table::
   :header-rows: 1

   * - Run
     - Port
     - Step
   * - ``test=proxy``
     - 0
     - bulk OUT to (a, 1) and IN from (a, 2), then ClearFeature(ENDPOINT_HALT) for OUT 1 with its
       status stage: the next OUT with DATA0 must reach the far end. Then the same for IN 2, whose
       next data must come as DATA0
   * - ``test=proxy``
     - 1
     - the same with SetConfiguration(1) for both endpoints
   * - ``test=proxy``
     - 2
     - a device with two interfaces (OUT 1 and IN 2, OUT 3 and IN 4), all four at DATA1, then
       SetInterface on the first. The host sends DATA0 on 1 and DATA1 on 3, and the far device
       sends DATA0 on 2 and DATA1 on 4. All four must get through, twice in a row
   * - ``test=proxy``
     - 3
     - IN data A taken by the host with its ACK damaged (``rx_error``), then a RESYNC from the far
       end and new data B. The host must get A again with the same PID, drop it as a repeat, and
       then take B
   * - ``test=proxy``
     - 1
     - the first control read and the first control write on endpoint 3 of two devices: the data
       stage and the zero-length status packet must come as DATA1
   * - ``test=proxy``
     - 2, 3
     - a control read given up after three NAKs and a second SETUP to the same device. The answer to
       the first SETUP must never reach the host, and the host must get the answer to the second.
       On port 2 the answer leaves the far end after the second SETUP but carries an older count in
       H3. On port 3 the first frame with the second SETUP is lost, so the answer leaves before it
       and acknowledges only the first SETUP. Then the answer itself is lost once, and the far end
       replays it after it has taken the second SETUP. In both cases on port 3 the host must get
       NAK meanwhile, and our tunnel must grant the slot back within 10 us without a read
   * - ``test=proxy``
     - 0
     - a control read to device A whose data the host takes with a damaged ACK, then the status
       stage, then a control read to device B, whose SETUP waits for a far-end credit so that only
       slot 0 can hold B's answer back
   * - ``test=proxy``
     - 0, 1, 3
     - after a ``utmi_rst_n``, the SetInterface step of port 2 on the three other ports at once,
       since each proxy decodes the requests of its own port
   * - ``test=proxy``
     - 0 to 3
     - after a ``utmi_rst_n``, a control write to device 127 (SETUP ``40 01 00 00 00 00 10 00``
       and 16 bytes of OUT DATA1) whose NYET the host misses. Once the far device's zero-length
       status packet is in slot 0, the host sends the same DATA1 again, on ports 1 and 3 after a
       PING. The PING and the repeat must get ACK, and the first IN of the status stage must get
       the status packet
   * - ``test=proxy``
     - 0 to 3
     - the SETUP table of each tunnel, which keeps the latest SETUP of four devices with
       ``EP_CONTEXTS`` 8, in six rounds on every port at once. Each round starts with a
       ``utmi_rst_n``, which frees the contexts and must leave the table. The rounds send SETUPs
       to devices 121 to 124 and then to 122 again, then to 125 and 126, which must take the
       entries of 121 and 123, and then four rounds of four new devices each (101 to 104 and 105
       to 108, twice), which replace the whole table. After each round the far end sends, oldest
       first, an answer for every device that the table must hold, built (H3) just before that
       device's latest SETUP. Our tunnel must take each answer on the link and grant its
       endpoint-0 credit back within 10 us, and the host's IN to the device must get NAK. In the
       last round the devices then answer their SETUPs and the status stages follow
   * - ``test=proxy``
     - 0 to 3
     - stale answers on every port at once, after a ``utmi_rst_n``. A control read to device 30 is
       given up after three NAKs, and its second SETUP is followed by SETUPs to endpoint 0 of as
       many other devices as the contexts leave room for, two contexts being kept for device 29
       (2 with ``EP_CONTEXTS`` 8, 14 with 32). The answer to the first SETUP (H3 before the second)
       and then the answer to the second follow, and the host must get the second. On endpoint 3
       of device 29 the answer to a first SETUP then fills a general slot and is not read before a
       second SETUP, and after that an answer built before a fourth SETUP is still on the link
       when the host sends it. In both cases the host must get the answer to the latest SETUP
   * - ``test=proxy``
     - 0 to 3
     - after a ``utmi_rst_n``, on every port at once, a device with interface 0 (OUT 1 and IN 1)
       and interface 1 (OUT 2 and IN 2), whose 83-byte configuration descriptor the host reads
       in two packets, the first of them twice because its first copy goes unacknowledged. After
       SetConfiguration and an OUT on 1, an OUT on 2 with DATA0 whose NYET the host loses, then
       SetInterface on interface 0 and the same OUT again with DATA0. It must be answered ACK and
       must not reach the far end, OUT 1 must then be taken with DATA0, and OUT 2 with DATA1
   * - ``test=proxy``
     - 0 to 3
     - after a ``utmi_rst_n``, on every port at once, the same device with a second
       configuration whose one interface 0 holds OUT 1, IN 1, OUT 2 and IN 2. The host reads the
       first descriptor and then the second (index 1, one packet), selects configuration 1 and
       sends an OUT on 2 with DATA0, which the far end acknowledges. After SetInterface on
       interface 0 the host goes on with DATA1 on OUT 2, since configuration 1 has OUT 2 in
       interface 1. The packet must be taken and reach the far end
   * - ``test=proxy``
     - 0 to 3
     - after a ``utmi_rst_n``, on every port at once, device 98 takes a control read on endpoint 3
       (a request the proxy does not decode) and the host gives it up after three NAKs. The far
       end's answer to it is built (H3) before the second SETUP to endpoint 3, which is followed
       by GetStatus on endpoint 0. The old answer arrives first and then the two new ones. Once
       GetStatus is done, the data stage on endpoint 3 must carry the answer to the second SETUP
   * - ``test=proxy``
     - 0 to 3
     - three devices, each on every port at once after a ``utmi_rst_n``, whose host reads the
       configuration descriptors as Linux does (9 bytes, then whole), sets a configuration, takes
       an OUT on an endpoint of the interface it will name, loses the NYET of an OUT on another
       endpoint, sends SetInterface and repeats that OUT with DATA0. The repeat must get ACK and
       must not reach the far end, the named interface's OUT must then be taken with DATA0 and the
       other with DATA1. Device 89 has four interfaces in one 101-byte descriptor, OUT 4 in
       interface 3 and SetInterface on interface 1. Device 88 has configuration 1 (83 bytes, OUT 2
       in interface 1) and configuration 2 (32 bytes), read in index order, configuration 1 and
       SetInterface on interface 0, alternate 1. Device 87 has its descriptors read in reverse
       order, configuration 2 selected, OUT 1 in interface 4 there and in interface 0 of
       configuration 1, and SetInterface on interface 0
   * - ``test=proxy``
     - 0 to 3
     - after a ``utmi_rst_n``, on every port at once, device 86 with OUT 1 in interface 0 and OUT 2
       in interface 1. After SetConfiguration the host reads GetDescriptor(OTHER_SPEED_CONFIGURATION),
       whose data puts OUT 2 in interface 0 and OUT 1 in interface 1, and which the proxy must not
       parse. Then an OUT on 1, an OUT on 2 with DATA0 whose NYET the host loses, SetInterface on
       interface 0 and the repeat, which must get ACK and must not reach the far end
   * - ``test=proxy``
     - 0 to 3
     - two devices, each on every port at once after a ``utmi_rst_n``, with the repeat after
       SetInterface of the steps above. Device 85 has configuration 1 (OUT 1 in interface 0, OUT 2
       in 1), configuration 2 (OUT 2 in interface 0, OUT 1 in 1) and configuration 3 (71 bytes: OUT
       2 in interface 0, OUT 3 in 1, OUT 1 in 2), read in index order; configuration 2 is selected,
       OUT 1 repeats and SetInterface names interface 0. Device 84 has configurations 1 and 2 of
       device 85, read in index order; configuration 2 is selected, its descriptor is read again
       whole, configuration 1 is selected, OUT 1 repeats and SetInterface names interface 1
   * - ``test=proxy``
     - 0 to 3
     - after a ``utmi_rst_n``, on every port at once, device 83 with configurations 1 to
       2 x ``EP_CONTEXTS`` / 4 + 1 (5 in the bench), each with interfaces 0 to 3 and OUT n + 1 in
       interface n, read in index order, so that the pool of records is full and the last
       configuration's four records are dropped. In that configuration, after SetInterface on
       interface 0, an OUT on 1 must get NAK at each of 20 tries and must not reach the far end.
       SetConfiguration again and an OUT on 1 must be taken; the last configuration is read again,
       OUT 4 repeats with a lost NYET and SetInterface names interface 1, and the repeat must get
       ACK and must not reach the far end
   * - ``test=credits``
     - 0 to 3
     - with the far device holding its endpoint-0 slot, OUT and PING to endpoint 0 get NAK while
       four more SETUPs are answered ACK (credit -4) and a fifth gets no answer. Then four control
       reads back to back on every port with a far device that takes 10 to 30 us for each
       endpoint-0 packet. Each SETUP follows the status handshake by three idle cycles and must be
       answered ACK at the first try
   * - ``test=idle``
     - 0 to 3
     - every port attached at full speed (``xcvr_select`` 01, ``term_select`` 1, ``line_state``
       J). After a bulk OUT and IN on each, and IN data left in a slot, a bus reset with the
       high-speed handshake on all four: the chirp K must start 2.5 to 100 us into the SE0 and last
       1 ms at least, and high-speed terminations may come only after three K J pairs of host
       chirps (40 us each). Each tunnel must then send exactly one restart with the bus reset flag
       (H0[19]), the old slot must be empty, and OUT and IN must start again at DATA0
   * - ``test=idle``
     - 0, 2
     - 20 us after the bus resets every port sends one SOF, and then all four idle in high speed
       at once. Ports 0 and 2 must revert to full speed 3.0 to 3.125 ms after their last packet,
       lower ``suspend_m`` only then and with the line at J, raise it within 10 us of a resume K
       of 50 us, and be in high speed again 2 us after the K. Their slots age meanwhile, with
       ``SLOT_AGE`` 1. Port 0 leaves three bulk IN endpoints unread in slots 1 to 3, and port 2
       gives up a control read to device A once its answer has reached slot 0. The unread data is
       sent during the idle time, so that it can first go stale 50 us after the port is back in
       high speed. After the resume, data for a fourth bulk endpoint on port 0, and a control read
       to device B on port 2, must arrive no sooner than the slots' age (2 ticks for slot 0, 1 for
       the others) after the first unread data was sent, and no later than one tick and 50 us
       more after the last
   * - ``test=idle``
     - 1, 3
     - the same idle time ends in a bus reset from high speed, which takes the same revert, a
       chirp 100 us to 1 ms after it, and the checks of the first reset again
   * - ``test=reset_sweep``
     - 0 to 3
     - two rounds on every port at once. In each the host sends a 512-byte OUT packet with a
       byte in every ``utmi_clk`` cycle, and the far end restarts seven times during it, 65 bytes
       apart, and sends RESYNC at once each time. The first restart comes 16 bytes in on port 0,
       16 bytes later on each further port, and one byte later in the second round. Our tunnel
       sends FLUSH while the packet is still on ``rx_data``, so the packet is lost. The flush mark
       must follow its trailer, and the FLUSH for the later restarts must wait for that mark. The
       host sends the packet again, and it must reach the far end

The host model takes over the toggles that the requests reinitialize once the SETUP's
acknowledgment can have reached the proxy. Before that it allows either answer to an OUT, but the
step then requires the packet to be delivered, so a dropped packet still fails. No answer that
the far end sent before the host's SETUP to that endpoint may reach the host, and neither may an
answer built (H3) before the far end took the latest SETUP to the endpoint, or one built while a
SETUP that the host took more than 2 us earlier was still on its way. This holds on endpoint 0
and on every other control endpoint.

Each step in the list below failed on the RTL of commit 695e46a, which has the same RTL as
1fb4aa2. Every step was run alone in a copy of the bench, not kept, that starts it right after the
links come up, with ClearFeature(ENDPOINT_HALT) for the IN endpoint as a step of its own. Without
the ``SLOT_AGE`` register on that RTL, the third slot step set only the bench's age. In the full runs on that RTL
``test=proxy`` stops at SetConfiguration on port 1, ``test=credits`` at the first SETUP without
credit and ``test=idle`` at the attach.

.. code-block:: text

   ClearFeature, OUT     [20399000] BENCH FAIL: port 0 OUT to address 111 endpoint 1 with DATA0 got ACK, allowed mask 00000000000000000000000000001000 (pending 0 state 2 acked -1 flushed -1, outstanding 0..0, credit 3..3 of class 0)
   ClearFeature, IN      [19949000] BENCH FAIL: port 0 IN address 111 endpoint 2: DATA1, expected DATA0
   SetConfiguration      [20399000] BENCH FAIL: port 1 OUT to address 112 endpoint 1 with DATA0 got ACK, allowed mask 00000000000000000000000000001000 (pending 0 state 2 acked -1 flushed -1, outstanding 0..0, credit 3..3 of class 0)
   SetInterface          [25449000] BENCH FAIL: port 2 OUT to address 113 endpoint 1 with DATA0 got ACK, allowed mask 00000000000000000000000000001000 (pending 0 state 2 acked -1 flushed -1, outstanding 0..0, credit 3..3 of class 0)
   damaged ACK, restart  [21966000] BENCH FAIL: port 3 IN address 114 endpoint 1: DATA0, expected DATA1
   endpoint 3            [10916000] BENCH FAIL: port 1 IN address 115 endpoint 3: DATA0, expected DATA1
   stale, port 2         [13383000] BENCH FAIL: port 2 address 117 endpoint 0: IN data of 64 bytes reached the host, though the far end sent it before a later SETUP or bus reset was acknowledged
   stale, SETUP lost     [15533000] BENCH FAIL: port 3 address 120 endpoint 0: IN data of 64 bytes reached the host, though the far end sent it before a later SETUP or bus reset was acknowledged
   stale, answer lost    [52681000] BENCH FAIL: port 3 address 120 endpoint 0: IN data of 64 bytes reached the host, though the far end sent it before a later SETUP or bus reset was acknowledged
   status stage          [305176000] BENCH FAIL: port 0 IN packet 1 of 1 from endpoint 0 never arrived
   slot 0 given up       [8651347000] BENCH FAIL: port 2 IN packet 1 of 1 from endpoint 0 never arrived
   slots 1 to 3 unread   [8660767000] BENCH FAIL: port 3 IN packet 1 of 1 from endpoint 4 never arrived
   slow control reads    [29632000] BENCH FAIL: port 3 SETUP to address 59 endpoint 0 with DATA0 got no answer, allowed mask 00000000000000000000000000000010 (pending 1 state 1 acked 28997 flushed -1, outstanding 0..1, credit -1..0 of class 1)
   link states           [8307000] BENCH FAIL: port 0 not attached at full speed after utmi_rst_n: op_mode 00 xcvr_select 00 term_select 0 suspend_m 1, line state 00

On the old RTL the link-state step cannot get past the attach, because nothing there drives the
PHY controls. The steps after it (bus reset, suspend, resume and the reset from high speed) have
run only on the changed RTL, where every step passes. The two slot lines come from the bench of
that time, which ran the slot steps on ports 2 and 3 with SOFs every 125 us, before they moved
into the suspend windows of ports 0 and 2.

Four steps were added or extended after this list was made, and none of them was run on the old
RTL. The SETUP table step is new. SetInterface now also runs on ports 0, 1 and 3, the context
overflow step on all four ports (it was on port 2 alone), and the idle time of the link-state step
on all four ports at once, with suspend on ports 0 and 2 and the reset from high speed on ports 1
and 3 (they were on ports 0 and 1). We made these to catch mutants of the changed RTL that the
bench had let through (:doc:`../runs/mutants`): the SETUP table's age order (``setup_order`` of
tunnel 2), the SetInterface decode of proxy 0, the idle timer of proxy 2's link state
(``activity`` in ``timer_load``) and the ``CONTEXT_OVERFLOW`` count of proxy 0. With each of them
the extended bench fails:

.. code-block:: text

   SETUP table, tunnel 2      [380321000] BENCH FAIL: tunnel 2 granted no credit of class 1 within 10 us of the stale answer
   SetInterface, proxy 0      [342786000] BENCH FAIL: port 0 OUT to address 113 endpoint 1 with DATA0 got ACK, allowed mask 00000000000000000000000000001100 (pending 0 state 2 acked -1 flushed -1, outstanding 0..0, credit 3..3 of class 0)
   idle timer, proxy 2        [4821824000] BENCH FAIL: port 2 suspend: full-speed revert 3200.0 us after the bus went idle, expected 3000 to 3125 us (op_mode 00 xcvr_select 00 term_select 0 suspend_m 1)
   CONTEXT_OVERFLOW, proxy 0  [201881000] BENCH FAIL: CONTEXT_OVERFLOW after four refused tokens on port 0: register 030 reads 00000000, expected 00000004

The control write step failed on the RTL of commit 86988f0, which freed slot 0 on every OUT or
PING to endpoint 0 of the same device. The repeated DATA1 and the PING got ACK there, and the
status stage got NAK. The step was built into a copy of the bench with that RTL as committed, and
into a second copy in which only ports 1 and 3 run it, with the PING and without the repeated
DATA1. Neither copy is kept:

.. code-block:: text

   control write, repeat  [377678000] BENCH FAIL: port 0 first IN of the control write's status stage got no data
   control write, PING    [377458000] BENCH FAIL: port 3 first IN of the control write's status stage got no data

The stale-answer step for many devices and endpoint 3 came later. On the RTL of commit
86988f0 it fails as below. The first line is from ``test=proxy`` as kept, where the block has
``EP_CONTEXTS`` 8 and device 30 is one of three, so the step gets past it and fails on endpoint 3.
The second is from a copy of the bench and block built with ``EP_CONTEXTS`` 32, not kept, where
device 30 is one of 15. The sign-off bench cannot build the block with 32, because a bench must not
override parameters, so the case with more than four devices has only been run in that copy. On
the changed RTL ``test=proxy`` passes in both builds.

.. code-block:: text

   endpoint 3, EP_CONTEXTS 8    [465015000] BENCH FAIL: port 0 address 29 endpoint 3: IN data of 64 bytes reached the host, though the far end sent it before a later SETUP or bus reset was acknowledged
   device 30, EP_CONTEXTS 32    [500996000] BENCH FAIL: port 3 address 30 endpoint 0: IN data of 64 bytes reached the host, though the far end sent it before a later SETUP or bus reset was acknowledged

The repeated OUT step came later and was run on the RTL of commit 86988f0, where SetInterface
marked every endpoint of the device unsynchronized, in a full run of the bench (the other eleven
runs passed):

.. code-block:: text

   repeated OUT, test=proxy   [392134000] BENCH FAIL: port 1 OUT to address 99 endpoint 2 with DATA0 got NYET, allowed mask 00000000000000000000000000000110 (pending 0 state 2 acked -1 flushed -1, outstanding 0..0, credit 3..3 of class 0)

The stale-answer step on endpoint 3 beside endpoint 0 and the three repeated-OUT steps after it
fail on the RTL of db71a6f, whose SETUP table had one entry per device and whose contexts kept a
2-bit interface from the first configuration only. The first line is from ``test=proxy`` as kept;
the other three are from copies of the bench that skip the new steps before the one shown, not
kept. A copy of the bench and block built with ``EP_CONTEXTS`` 32 fails each step the same way. On
the changed RTL ``test=proxy`` passes.

.. code-block:: text

   endpoint 3 beside 0    [582510000] BENCH FAIL: port 0 address 98 endpoint 3: IN data of 64 bytes reached the host, though the far end sent it before a later SETUP or bus reset was acknowledged
   interface 3            [605059000] BENCH FAIL: port 1 OUT to address 89 endpoint 4 with DATA0 got NYET, allowed mask ...0110 (shortened)
   two configurations     [614509000] BENCH FAIL: port 3 OUT to address 88 endpoint 2 with DATA0 got NYET, allowed mask ...0110 (shortened)
   reverse order          [615259000] BENCH FAIL: port 3 OUT to address 87 endpoint 1 with DATA0 got NYET, allowed mask ...0110 (shortened)

The other-speed step answers a mutant that keeps proxy 1's descriptor watch open after the
status stage. Built into a copy of the RTL under the build folder (``watch_q`` held at 1 once set,
in proxy 1 only, not kept), the bench fails on port 1 and passes every step before it:

.. code-block:: text

   watch kept open        [774319000] BENCH FAIL: port 1 OUT to address 86 endpoint 2 with DATA0 got NYET, allowed mask 00000000000000000000000000000110 (pending 0 state 2 acked -1 flushed -1, outstanding 0..0, credit 3..3 of class 0)

The lost NYET of these steps is made by setting the host model's toggle back, not by damaging the
handshake on the bus, and the IN endpoints of the named interface are not read after SetInterface.

The second-configuration step and the FLUSH step answer two control mutants of proxy 1's packer
that the bench had let through (:doc:`../runs/mutants`). In the first, ``first_config_q`` is
never loaded and keeps its start value. At 0 no descriptor is parsed, and the repeated OUT step
already fails. At 1 every GetDescriptor(CONFIGURATION) opens the watch, so the proxy parses the
second descriptor, puts OUT 2 in interface 0 and drops the DATA1 packet after SetInterface. In
the second, ``open_q`` is never set, so the packer writes the flush mark as soon as the FLUSH
comes, in the middle of the packet, and the tunnel can send its next FLUSH at once. When a data
word is written in the cycle after a FLUSH, the word wins and the mark is lost. The tunnel then
waits for the mark until the next ``utmi_rst_n`` and drops every packet of the port meanwhile. Each mutant was made by hand in a copy of the RTL under the
build folder, switched on by a plusarg in proxy 1 only, and the extended bench built on the copy
fails as below (the first line with a start of zeros, the others with all ones). The copy is not
kept.

.. code-block:: text

   first_config_q at 0   [410617000] BENCH FAIL: port 1 OUT to address 99 endpoint 2 with DATA0 got NYET, allowed mask 00000000000000000000000000000110 (pending 0 state 2 acked -1 flushed -1, outstanding 0..0, credit 3..3 of class 0)
   first_config_q at 1   [453965000] BENCH FAIL: port 1 OUT to address 100 endpoint 2 with DATA1 got ACK, allowed mask 00000000000000000000000000001100 (pending 0 state 2 acked -1 flushed -1, outstanding 0..0, credit 3..3 of class 0)
   open_q at 0           [1830741000] BENCH FAIL: port 1 OUT after a FLUSH inside the packet never reached the far end

The bench cannot choose the cycle in which a FLUSH reaches the proxy, and only one cycle in four
loses the mark. The first form of the step sent one RESYNC into each of eight 128-byte packets,
with all four ports at the same byte. The four RESYNCs then queued at the far end, the FLUSH
reached proxy 1 anywhere from 30 to 44 bytes into the packet, and the sign-off mutant check
missed the cycle in all eight rounds. A probe in the copy showed that a RESYNC that leaves alone
takes the same number of cycles every time, so the restarts are now 65 bytes apart and each one
meets the next byte lane. With all four packers changed, every port lost its mark in the first
round (proxy 1 at the second restart). The step adds about 49 us to ``test=reset_sweep``, and the
second-configuration step about 37 us to ``test=proxy``.

Proxy response time
-------------------

The host model times every answer of a proxy in ``utmi_clk`` cycles, from the last byte of the
host's packet to the first cycle with ``tx_valid``. The proxy section of :doc:`plan` specifies 7
cycles and a bound of 8. A run fails on any answer later than 8 (``PROXY_LATENCY_MAX``) or other
than 7, and each run ends with one note line that gives the shortest and longest answer per port:

.. code-block:: text

   proxy latency shortest..longest per port: 0 7..7, 1 7..7, 2 7..7, 3 7..7 utmi_clk cycles, bound 8

The figures below are from the sign-off run of the bench at commit 209cbb8 (``signoff run
signoff/istres_utr.toml --only lock,design,bench -j 3 --out build/s_bench``). Every answer
of every port came after exactly 7 cycles. ``test=idle`` has no answer on ports 0 and 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Answers in ``test=workload``
     - Shortest and longest there
     - Answers in all twelve runs
     - Shortest and longest in all twelve
   * - 0
     - 7
     - 7 and 7
     - 1,785
     - 7 and 7
   * - 1
     - 7
     - 7 and 7
     - 948
     - 7 and 7
   * - 2
     - 7
     - 7 and 7
     - 723
     - 7 and 7
   * - 3
     - 7
     - 7 and 7
     - 730
     - 7 and 7

The sustained workload gives only seven answers per port, so the twelve runs together carry the
figure. Answers given in a relaxed window after a reset are timed the same way.

Clock gates
-----------

The sign-off runs see the clock gates only through their effect at the ports, because the bench
must not reach inside the design (the gate-level runs have no hierarchy). The own check ``make
clock-gates`` (``scripts/clock_gates.sh``) therefore builds the same bench with probes
(``scripts/clock_gates.sv``) bound into its top and runs ``test=gates``, which is not one of the
sign-off runs. The probes name every gate by its path, so a gate that is missing or renamed stops
the build and fails the check.

``test=gates`` brings the link up with a replay timeout of 600 cycles and then drives one wake
source per step. After each step the block settles for three timeouts past the end of its traffic,
and then no gate may pass a single edge for one more timeout. Each step must open the gates below
and may open others.

.. list-table::
   :header-rows: 1

   * - Step
     - Gates that must open
   * - AHB read of ``ID``, or writes of ``IRQ_STATUS`` and ``IRQ_ENABLE``
     - ``u_cg_bus``
   * - one ``FORCE_ON`` bit set, for each of the six
     - its regional gate, which must then pass every ``core_clk`` edge for 2 us, every tunnel
       gate and ``u_cg_regs`` (configuration copy), ``u_cg_bus``
   * - the ``FORCE_ON`` bit cleared
     - every tunnel gate, ``u_cg_regs``, ``u_cg_bus``
   * - ``pcs_rx_locked`` falls
     - every tunnel gate, ``u_cg_bus``
   * - ``pcs_rx_locked`` rises
     - every tunnel gate, ``u_cg_link``, ``u_cg_receiver``, ``u_cg_bus``
   * - 512-byte OUT packet on port N
     - ``u_proxyN.u_cg_proxy``, ``u_cg_tunnelN``, ``u_cg_link``, ``u_cg_receiver``, ``u_cg_bus``
   * - two IN frames for tunnel N, twice on each port
     - the same
   * - the host reads them
     - ``u_proxyN.u_cg_proxy``, ``u_cg_tunnelN``
   * - line state J, then an SOF with the line state held, then line state SE0 on port N
     - ``u_proxyN.u_cg_proxy``
   * - through frame on ``thru_in_``
     - ``u_cg_regs``, ``u_cg_link``, ``u_cg_bus``
   * - through frame from the link
     - ``u_cg_receiver``, ``u_cg_link``, ``u_cg_regs``
   * - corrupted IN frame for tunnel 1 with ``CRC_ERROR`` enabled
     - ``u_cg_receiver``, ``u_cg_link``, ``u_cg_tunnel1``, ``u_cg_bus``, and ``ahb_irq`` must rise
       with the bus idle

Throughout the run a proxy gate must pass every ``utmi_clk`` edge while that port's ``tx_valid``
is high, and no two rows of one FIFO may pass the same edge. Each FIFO's row gates must pass
exactly one edge per word written: in the ingress FIFO the payload words and the trailer of each
accepted OUT packet, in the slot-free FIFO one notice per IN packet that the host acknowledged,
and in the receive FIFO every frame word that the far end sent and the error entry of each loss of
lock. By the end every row must have been written once at least.

The probes of the gates in the proxies, the receiver and the register block and of the row gates
were written before the RTL had those gates, so they are built only with
``CLOCK_GATES_DEFINES=-DNEW_GATES``. Built that way on
the frozen RTL, the build stops and names each missing instance. Without the define the check
watches the six regional gates and passes at commit 7fa9251 (46 steps and 47 quiet windows, 2.1 s).
With the define it also passed on a copy of the RTL, not kept, in which the new gates were added
with simple enables and drove nothing, so the word counts above match the RTL's writes. In that copy,
receive FIFO row gates that opened on every write failed on rows 0 and 1, and proxy gates without
the transmit wake failed at the first answer on port 0. A ``u_cg_regs`` held open failed in the
first quiet window. The kept bad case (``tests/cases/clock_gates_link_wake``, ``make
clock-gates-bad``) drops the link-change wake of the tunnel gates, and the check fails on
``u_cg_tunnel0`` at the step where ``pcs_rx_locked`` falls.

The RTL now has all of these gates, with the ingress and slot-free rows below the proxy gates and
the receive rows below the receiver gate. Built with the define, the check passes on it with 46
steps, 47 quiet windows, 12 gates and the FIFO rows (:doc:`../runs/clock_gates`).

Changes with the link-up rule
-----------------------------

The earlier bench restarted both ends at every relock and accepted nothing but a RESYNC from our
block after it. The relock step of ``test=link`` now expects the state to survive, and three
protocol cases were adapted:

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - Now
   * - M2
     - both ends resynchronize at a relock
     - both ends resynchronize at an ``ENABLE`` rise, with our first RESYNC_ACK lost
   * - M6
     - a relock flushes a full slot, so three new frames fit
     - a link loss keeps the full slot and its credit, so two of three new frames fit until the
       host reads it, and the three payloads queued during the outage all arrive
   * - M7
     - our CONTROL after a relock lost until the far end probes
     - the far end takes a core reset during an outage and sends RESYNC after the link-up, we
       restart on it, and our CONTROL that ends its hold is lost until it probes

M7 used to hang because it ran on port 3 after M5 and M8 had taken all eight endpoint contexts of
that port, so every IN token to a new endpoint got NAK. It now runs on port 1. The host model also
took an IN try that spanned a ``utmi_rst_n`` as a repeat of old data, which made ``test=resets``
fail with seeds 1, 2 and 4. With both fixed, ``test=resets`` passes with seeds 1 to 8.

The step of ``test=through`` with ``thru_out_ready`` low in one cycle of five expected no cut. A
neighbour that slow falls behind the link, and the interface now allows the cut, so that neighbour
is a step of its own in which the cut must happen and be counted, and the other steps run at nine
cycles of ten.

The far end takes a frame of ours that ends within 50 ns of ``core_rst_n`` falling as one sent
before the reset, because the words already past the ``link_tx_clk`` reset synchronizer still
finish it. It repeats its counts in a CONTROL frame after each ``link_rx_rst_n`` window, since the
bench cannot tell whether a frame sent in the window reached our tunnel.

Resets
------

The plan's resets section asks for each reset alone at its minimum length, alone and together,
from a random start state, in each cycle of a transfer between clocks, and an access in the first
cycle after each ends, and it lets a half whose clock is stopped finish the handshake when the
clock runs again. The table says where the bench does each and what is missing.

.. list-table::
   :header-rows: 1

   * - Case
     - Where
     - Covered
   * - each reset alone for 100 ns
     - ``test=resets``, all five in a seeded order
     - yes
   * - all five together for 100 ns
     - ``test=resets``
     - yes
   * - from a random start state
     - ``test=resets`` starts each reset 3 to 7 us apart into traffic on every port and far-end
       IN data, with seeds 3 and 5, and notes what is under way at the ports when each starts
       (``resets: core alone, UTMI ports rx rx tx rx, far end idle, pcs_tx in a frame``)
     - in part: two seeds, and the state is recorded but not chosen
   * - in each cycle of a transfer between clocks
     - ``test=reset_sweep``: ``utmi_rst_n`` in steps of 3 ns over the end of an OUT packet (about
       four ``utmi_clk`` cycles), ``core_rst_n`` in 24 steps of 8 ns over the same, ``link_rx_rst_n``
       in 36 steps of 8 ns over an IN frame's arrival, ``link_tx_rst_n`` in 24 steps of 8 ns over
       the start of a through frame, in ten steps of 8 ns from the start word of a tunnel frame and
       at four points 30 ns apart while the transmit FIFO drains,
       ``hreset_n`` in 20 steps of 8 ns over a configuration copy and in 25 steps of 8 ns over a
       ``TX_FRAMES`` and ``RX_FRAMES`` event
     - yes for the crossings named here, each in steps shorter than a cycle of the faster clock
       (8.695 ns). The ``link_tx_rst_n`` sweep over a frame's start failed on the RTL until the
       framer change (below). Other crossings (notices, slot-free notices, prefetch reads, status) are met only
       at random by ``test=resets``
   * - an access in the first cycle after the reset
     - ``hreset_n``: an AHB write and two reads in the first ``hclk`` cycle (``test=resets``), and
       a write and reads in the first cycle of each ``hreset_n`` step. ``core_rst_n``: a through
       frame offered in the first core cycle. ``utmi_rst_n``: a PING, OUT, IN and SETUP token
       starting in the first ``utmi_clk`` cycle on ports 0 to 3, which must get NAK or no answer
       (SETUP no answer; the first three get NAK), then data both ways on every port. Port 3 then
       fills its eight contexts, the first SETUP's included, and must refuse a ninth endpoint.
       ``link_rx_rst_n``: a far-end IN frame whose start word is in the first ``link_rx_clk``
       cycle, which must reach the host once.
       ``link_tx_rst_n``: a through frame and an OUT packet offered in the first core cycle, which
       must leave on ``pcs_tx`` whole with no relaxed window
     - yes
   * - a clock that stops inside a handshake, then a second reset
     - ``test=reset_sweep``: ``utmi_clk`` held low over a core reset, then another core reset or
       ``utmi_rst_n`` before it runs again. ``link_rx_clk``, ``link_tx_clk``, ``core_clk`` and
       ``hclk`` held low in the same way (table below). ``u_cg_link`` shut at ``link_tx_rst_n``, a gated clock
       that runs again only with new traffic, followed in two of the four steps by a second
       ``link_tx_rst_n`` or a ``core_rst_n`` before that traffic
     - in part: ``link_tx_clk`` stops over core resets only, ``core_clk`` over ``utmi_rst_n``,
       ``link_rx_rst_n`` and ``link_tx_rst_n`` only

The ``link_tx_rst_n`` step needs words in the transmit FIFO and ``u_cg_link`` shut, which the
bench cannot see at the ports. The through frame is offered back to back so that the FIFO is
nearly full when the mux writes its last word, and the reset comes 110 to 200 ns after the
neighbour's last word. A probe in a copy of the bench, not kept, showed 14, 11, 8 and 5 words in
the FIFO and the gate's enable low at the four resets at commit bef9df9, and no ``clk_link`` edge
until the next traffic. The step itself checks that the frame did not arrive whole, so an empty
FIFO fails it, but a gate that stayed open would not.

The ``link_tx_rst_n`` step over a through frame's start failed on the RTL of signoff-6. Without a
reset the frame's start word leaves 129 ns after the neighbour offers it. With ``link_tx_rst_n``
started 0 to 40 ns after the offer the frame passed whole, and at 48 ns the run stopped:

.. code-block:: text

   [984009000] reset_sweep: link_tx_rst_n 48 ns after the offer
   [984293000] BENCH FAIL: frame word a9fedfda on pcs_tx with no start word

The transmit FIFO dropped only the words written while its handshake blocked the write side, and
the packet mux then went on with the rest of the through frame, which the framer wrote without a
start flag. The framer section of the specification says that words of a frame already under way
are dropped. The framer now drops every word of a cut frame up to its last word
(:doc:`../runs/rtl_changes`), and at 70a6a71 the sign-off bench passes all 19 items and the
coverage and mutation checks run again.

A tunnel frame cut the same way is dropped by the same logic, and a step now shows it. The OUT
packet of 240 bytes makes a 66-word DATA frame, which the mux writes in about 66 core cycles
(about 570 ns). With ``link_tx_rst_n`` started up to 300 ns after the start word, the handshake
ends while the mux is still writing, and the rest of the frame reaches the framer after it. At
560 ns every word is written and, by the rates of the two clocks, about ten wait in the FIFO.
After each cut the far end must not see the frame whole within 1.2 us of the release, which is
before the replay timeout, and the tunnel's replay must then deliver the packet exactly once.

In a copy of the RTL under the build folder with the framer's drop removed (``fifo_write`` equal
to ``fifo_wr_valid``), each point of the step was run alone in a copy of the bench, not kept.
The first eleven failed, each with a frame word on ``pcs_tx`` without its start word 260 to 280
ns after the reset fell, and the 560 ns point passed, since nothing of that frame is written
after the handshake. The first point gave:

.. code-block:: text

   [8773000] reset_sweep: link_tx_rst_n 0 ns after the start word of tunnel 0
   [9033000] BENCH FAIL: frame word c03fcf10 on pcs_tx with no start word

Clocks that stop
^^^^^^^^^^^^^^^^

The specification allows a clock to stop while another domain is reset. The crossings to it stay
blocked until it runs again, and then finish their reset handshake. The last step of
``test=reset_sweep`` holds a clock low from 500 ns before the first reset until 2 us after the
second (for ``hreset_n``, until 1 us after its fall, since it is released on an ``hclk`` edge),
waits for every tunnel to resynchronize after a core reset, and then checks the traffic below. The far end's own
models run on the link clocks, so they stop with them and send or watch nothing meanwhile.

.. list-table::
   :header-rows: 1

   * - Clock held low
     - Resets while it is low
     - Checked afterwards
   * - ``link_rx_clk``
     - ``core_rst_n`` then ``link_rx_rst_n``, ``core_rst_n`` twice, ``link_rx_rst_n`` then
       ``core_rst_n``
     - a through frame to ``thru_out_``, OUT and IN data on every port, and ``RX_FRAMES``, cleared
       before the stop, at most the tunnel frames the far end sent since, so no old frame is read
       again. It may miss only frames sent before the far end's relaxed window after
       ``link_rx_rst_n`` ends (3 us from the release), while our aligner may be unlocked
   * - ``link_tx_clk``
     - ``core_rst_n`` twice
     - the same traffic, with no old word on ``pcs_tx``
   * - ``core_clk``
     - ``utmi_rst_n`` then ``link_rx_rst_n``, ``link_tx_rst_n`` then ``utmi_rst_n``
     - the same traffic, no tunnel restart, and ``TX_FRAMES``, cleared before the stop, equal to
       the frames the far end saw
   * - ``hclk``
     - ``core_rst_n`` twice (two rounds), ``core_rst_n`` then ``hreset_n``
     - an OUT packet on port 3 with the far end's frames to tunnel 3 dropped for 1.5 timeouts, so
       tunnel 3 must replay within the wait of three timeouts, which it does only with the
       bench's ``REPLAY_TIMEOUT`` back in the core copy (the reset value is 4,096 cycles), and
       ``TX_FRAMES`` and ``RX_FRAMES`` exact over it

A core reset returns the core copy of the configuration to its reset values, and the ``hclk``
half must send it again once it runs. Whether a copy is taken again also depends on the parity of
the request toggle at the stop, so the two rounds with two core resets are separated by a write of
``DRR_QUANTUM``, which makes one copy, and one of them has each parity.

Each round was tried against a scratch change of ``crossing_reset`` in which ``clearing`` falls
one cycle after the half's own reset, without waiting for the other half to report ``holding``.
With that change in the receive FIFO only, the step built alone failed in its first round, since
the stopped write half kept its pointer and the core read old frames again:

.. code-block:: text

   [9342000] reset_sweep: link_rx_clk stopped over core_rst_n, then link_rx_rst_n
   [31561000] BENCH FAIL: RX_FRAMES reads 33 over the link_rx_clk stop, the far end sent 20 to 28 frames

With the same change in the transmit FIFO only, the run passed the three ``link_rx_clk`` rounds
and failed in the ``link_tx_clk`` round, where the stopped read half sent old words after the
restart:

.. code-block:: text

   [138335000] reset_sweep: link_tx_clk stopped over core_rst_n, then core_rst_n
   [142273000] BENCH FAIL: tunnel 1 sent CONTROL after its restart before any RESYNC

With it in the crossings of the port slices only (``u_sliceN_utmi_reset`` and
``u_sliceN_core_reset``), the rounds up to the first ``core_clk`` round passed, because both
halves ran through every core reset. With ``core_clk`` stopped the core half missed the
``utmi_rst_n``, and by our reading the tunnel took old words from the ingress FIFO and sent them
as a packet again:

.. code-block:: text

   [189995000] reset_sweep: core_clk stopped over utmi_rst_n, then link_rx_rst_n
   [194433000] BENCH FAIL: tunnel 0 delivered an OUT frame that no host sent: type 1 hop 0 tunnel 0 nak 0 class 0 length 12 seq 1 ack 1 credits 4/1 h2 bc280030

With it in the configuration handshake only, the ``hclk`` round with the first parity passed,
because the core took the held word again on the toggle's parity, and the second failed. The core kept the reset
value of ``REPLAY_TIMEOUT``, so the tunnels resynchronized only after the long timeout:

.. code-block:: text

   [243975000] reset_sweep: hclk stopped over core_rst_n, then core_rst_n
   [275721000] BENCH FAIL: tunnels not up 28000 ns after a reset or relock

The copies with the changes in the FIFOs and the handshake were run before the ``core_clk``
rounds were added, so their round numbers and times are those of seven rounds. The copy with the
change in the port slices and the design itself were run with all nine.

The step built alone passes on the design. These copies of the RTL and of the bench are under the
build folder and are not kept.

Contexts after utmi_rst_n
^^^^^^^^^^^^^^^^^^^^^^^^^

In a trial version of the reset steps, which used more endpoints, the proxy of port 3 answered
NAK 400 times to an OUT for what the host model counted as its eighth endpoint, after the tokens
in the first cycle after ``utmi_rst_n``. The trial was not kept. We reproduced the same failure
in a copy of the bench, not kept either, in which the host model cleared its context table when
``utmi_rst_n`` rose, as ``pulse_reset`` does, and not while it was low, as the committed step
does. That the trial did the same is our reading of the symptom. The tokens of the first cycle had by then
taken their contexts in the host model, so clearing the table at the release threw them away. The
proxies had taken the same contexts, and a probe of port 3's valid bits read ``11111111`` with
the host model at seven. Port 3 then refused the new endpoint and counted it in
``CONTEXT_OVERFLOW``. With the table cleared while the reset is low, both count eight and only the
ninth endpoint is refused.

The design is right by the proxy section of the specification. A token that misses takes the
lowest free context in its cycle 3 whatever the answer, contexts are freed only by the proxy's
reset, and with every context in use a new endpoint gets NAK (no answer for a SETUP) and is
counted. A token that starts in the first ``utmi_clk`` cycle after ``utmi_rst_n`` is still
decoded (the PING, OUT and IN of the step are answered with NAK), and it leaves its context behind
even though it is refused. The refusal comes from the credit mirror, which is empty until the
tunnel's CREDIT notices arrive. ``tunnel_in_reset`` stays low, because a ``utmi_rst_n`` alone does
not reset the core half of the crossing. A copy of the RTL in which a token took no context while
``tunnel_in_reset`` was high passed the step, which agrees.

The step now checks that rule. After the tokens of the first cycle and a round of data on every
port, port 3 holds three contexts (the SETUP's, an OUT and an IN), five new OUT endpoints must be
accepted, a ninth endpoint must get NAK and add exactly one to ``CONTEXT_OVERFLOW``, and a SETUP to
the first SETUP's endpoint must still be accepted. A ``utmi_rst_n`` then frees the contexts for the
later steps. In a copy of the RTL in which only a token with credit takes a context, the step,
built alone into a copy of the bench, failed:

.. code-block:: text

   [17416000] BENCH FAIL: port 3 OUT to a ninth endpoint after the first-cycle SETUP got NYET

The host model had hidden the difference for 400 tries because after a ``utmi_rst_n`` it accepts
NAK for every OUT and PING until the next tunnel restart, as its mirror of the credits is not
followed meanwhile (Not covered).

Not covered
-----------

The resets that the table above leaves out are not covered. Between the reset and the bench's
rewrite, the core's copy of the configuration after an ``hreset_n`` step is seen only through the
replay at the end of the sweep, and the counter steps allow for events lost in the reset and the
handshake after it, so they catch a count that is wrong afterwards but not one event lost or
doubled inside that window. The bench does not check the shares
of link slots between the tunnels and the through source, the exact first-RESYNC timing after a
reset, or ``ahb_irq`` for causes other than ``LINK_CHANGE`` and ``CRC_ERROR``. The sign-off runs see
the clock gates only through their effect at the ports, and the clock gate check does not time a
gate's opening against the cycle of its wake flag. The host model takes the eight contexts per
port as built, since the bench cannot read ``EP_CONTEXTS``, and ``test=proxy`` fails if port 1
refuses a token at any other count. ``pulse_reset`` clears the host model's context table when
``utmi_rst_n`` rises, so a token that a host starts just before the release and that reaches the
proxy just after it would leave the proxy one context ahead of the model. No step starts a token
there on purpose, and ``test=resets`` meets it only at random with three endpoints per port, far
from the limit. After a ``utmi_rst_n`` the host model accepts NAK for every OUT and PING until
the next tunnel restart, so a proxy that refused such tokens wrongly in that time would show only
as a retry limit. ``link_tx_clk`` is stopped over core resets only, and ``core_clk`` over
``utmi_rst_n``, ``link_rx_rst_n`` and ``link_tx_rst_n`` only. While a clock is stopped the bench checks nothing at that domain's ports, and with
``link_rx_clk`` stopped ``pcs_rx_locked`` stays high, where a real PCS would probably drop it. Over
a ``link_rx_clk`` stop with ``link_rx_rst_n``, ``RX_FRAMES`` is held only to a range, so a frame
lost inside the far end's relaxed window after the aligner had locked would not be seen there.

In the probe step a probe taken in the grant's cycle and one taken while frame n waits for its
grant look the same at the ports, since frame n leaves after both. The bench therefore accepts
frame n as the answer, and a CONTROL frame missing after a probe in the grant's cycle would pass.

The probe step runs last in ``test=link`` because of a race in the ``FAR_HOP`` step. That step's
wait for a quiet link does not wait for our credit-return CONTROL frames, which can be granted
after the ``CTRL`` write with the new hop, while the far end expects the new hop only 2 us later.
With the probe step placed before it, the step failed on tunnel 1 and, in another build, on
tunnel 3 (a frame with hop 0 where 2 was expected). The far end model also clears its record of
acknowledged sequence numbers only at a restart, so after a sequence wrap a lawful replay of a
number acknowledged 256 frames earlier would be reported as sent after its acknowledgment. No run
has shown it.

No step checks the cycle in which a crossing carries its first word after a reset handshake, so a
block that ends one cycle early (``request_q`` of the slices' shared half stuck at 0) or a
configuration copy started while its block is up (``src_block`` of ``u_config`` stuck at 0)
survives as a mutant (:doc:`../runs/mutants`). No step holds every gate shut over
``link_tx_rst_n`` and then reads ``free_words`` without traffic, so the link region's wake from the
transmit FIFO's half is seen only through the traffic that follows. The register block's handshakes
with every region shut are bounded by ``make gate-dual``, not by the bench.

The link-state steps use one kind of host: chirps of 40 us, a resume K of 50 us rather than the
20 ms of USB 2.0, and SOFs whose frame numbers nobody checks. A full-speed host that lets the chirp
window expire, a K at the revert sample, SE1, and a bus reset while a restart is still pending are
not driven. Only the attach of that step could run on the old RTL. Slot ageing runs with
``SLOT_AGE`` 1 only, not with its reset value or 0. SetInterface is checked in three cases.
Without a configuration descriptor the proxy marks every endpoint unsynchronized, and the device's
other interface keeps its toggles. With the descriptor read through the port, the other
interface's OUT endpoints keep their contexts' toggles and a repeat there is dropped. With a second
configuration's descriptor read after the first, no endpoint keeps a record, as if no descriptor
had been read. The IN endpoints of the described device, a descriptor cut short or longer than two
packets, an interface numbered above 2, a second configuration's descriptor read alone and a port
whose contexts run out while a descriptor is parsed are not driven. The FLUSH step relies on the
delay from a RESYNC to the FLUSH staying the same within a round, and nothing at the ports checks
which byte lanes a run met. The host model allows either answer to an OUT until the acknowledgment of a SETUP
with a standard request can have reached the proxy, so a request applied late but within that bound
passes. Line and branch coverage are in :doc:`coverage`.
