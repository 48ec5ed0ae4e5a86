framer
~~~~~~

The framer turns the mux's word stream into the PCS transmit stream. On the core side (behind
``u_cg_link``) it runs CRC-32 over each tunnel frame, appends the CRC word, and writes every word
with a start-of-frame flag into the 32-entry transmit FIFO (``transmit_fifo``). On ``link_tx_clk``
it reads the FIFO and drives ``pcs_tx_data`` and ``pcs_tx_ctrl`` from registers: a start word ahead
of each frame, the frame words, and idle words whenever the FIFO is empty.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``clk_free``, ``rst_n``
     - in
     - gated core clock of ``u_cg_link``, ungated ``core_clk`` for the FIFO's synchronizers, core
       reset
   * - ``link_tx_clk``, ``link_tx_rst_n``
     - in
     - PCS transmit clock and its domain's reset
   * - ``core_raw_rst_n``, ``link_tx_raw_rst_n``
     - in
     - raw resets, each seen by the other side of the transmit FIFO as a synchronized level
   * - ``scan_en``
     - in
     - test enable for the transmit FIFO's row gates, which are off (``ROW_GATES`` 0)
   * - ``out_valid``, ``out_data[31:0]``, ``out_last``, ``out_start``, ``out_needs_crc``
     - in
     - words from the packet mux
   * - ``out_cut``
     - in
     - the mux ends the open through frame, whose source has stopped
   * - ``free_words[5:0]``
     - out
     - register, free FIFO entries as seen from the core side, 0 to 32
   * - ``framer_ready``
     - out
     - ``free_words`` is at least 4
   * - ``pcs_tx_data[31:0]``, ``pcs_tx_ctrl[3:0]``
     - out
     - registers on ``link_tx_clk``
   * - ``busy``
     - out
     - register, a word or a CRC word is still to be written
   * - ``frame_sent``
     - out
     - one-cycle pulse for each frame whose last word is written into the FIFO

Core side
^^^^^^^^^

Each ``out_valid`` word is written into the FIFO in its own cycle as ``{out_start, out_data}``. The
CRC register restarts from all ones on the ``out_start`` word and steps by one word per cycle
(``crc32_word``, six XOR levels). In the cycle after a word with ``out_last`` and ``out_needs_crc``,
the inverted CRC register is written as the CRC word, least significant byte in lane 0. The mux
keeps that cycle free. Through frames (``out_needs_crc`` 0) are written as they come, since their
last word is already their CRC. ``frame_sent`` follows the write of the CRC word, or of a through
frame's last word, by one cycle.

The CRC register runs over through frames too. When the mux gives up a through frame whose source
stopped, it raises ``out_cut`` in a cycle without a word, and the framer writes the CRC register
itself, not inverted, as the frame's last word. That word is the complement of the correct CRC of
the words sent, the same word that the receiver puts at the end of a through frame it cuts, so the
frame fails at the next hop. ``frame_sent`` counts it like any other frame. The cut comes at least
192 cycles after the last word sent, so it never meets a word or a CRC word in its cycle.

``free_words`` is 32 less the distance between the write pointer, including the write of the
current cycle, and the read pointer as it arrives through four synchronizer flops on the ungated
``clk_free``. It is therefore never above the true free count. The register itself is on ``clk``,
so after the link gate opens ``free_words`` catches up within one cycle, and in the meantime it
only errs low. ``framer_ready``
keeps four entries back because the mux can have three through words in flight when it sees the
flag.

PCS side
^^^^^^^^

In each ``link_tx_clk`` cycle the PCS side looks at the FIFO's oldest entry:

.. list-table::
   :header-rows: 1

   * - Oldest entry
     - ``pcs_tx_ctrl``, ``pcs_tx_data`` in the next cycle
     - Entry read
   * - none
     - idle word, ``4'b0001``, ``32'h0000_00BC``
     - no
   * - a first word, start word not yet sent
     - start word, ``4'b0001``, ``32'h0000_00FB``
     - no
   * - any other word, or a first word after its start word
     - ``4'b0000``, the word
     - yes

So every frame is preceded by exactly one start word, and frames in the FIFO go out back to back
with one start word between them. A word written on the core clock edge at time t is visible to the
PCS side after two ``link_tx_clk`` edges, the start word follows on the third and H0 on the fourth.
The core side writes faster (115 MHz) than the link reads (100 MHz), and the start word gives the
synchronizer one cycle of slack, so once a tunnel frame has begun its next word is always there in
time. A 134-word tunnel frame therefore takes exactly 134 ``link_tx_clk`` cycles from H0 to its CRC
word on ``pcs_tx_data``. A through frame whose words arrive with gaps gets idle words inside it.

The write side has no full flag, because the packet mux only starts a tunnel frame with 24 free
entries and only moves a through word with ``framer_ready``.

The PCS side reads the FIFO through registered one-hot word selects (see ``async_fifo`` in the
wrappers), so the read pointer does not drive the multiplexer in front of ``pcs_tx_data``.

Reset
^^^^^

Each side of the transmit FIFO is reset by its own domain, and the FIFO's reset handshake empties
both ends after a reset of either domain (see ``crossing_reset``). ``pcs_tx_`` carries idle words
from the assertion of ``link_tx_rst_n``, and the core side reports ``free_words`` as 0 until the
handshake is done, so the mux starts no frame meanwhile. A frame already under way when the
handshake blocks the write side is dropped from there up to its last word, the CRC word of a
tunnel frame or the cut word included. Once the handshake is over, the mux and the through port
move the rest of that frame as usual, but none of it is written. ``frame_sent`` and ``TX_FRAMES``
still count the frame, and the next frame starts with its start word. ``rst_n`` sets
``free_words`` to 32 and clears ``busy``, ``frame_sent``, the pending CRC word and the dropping of
a cut frame. The CRC register has no reset, since every frame starts it afresh.
