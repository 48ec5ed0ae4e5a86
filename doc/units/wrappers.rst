Wrappers
~~~~~~~~

Every synchronizer, reset synchronizer, clock gate, SRAM macro and word crossing in the block goes
through one of the modules below, so the flow, the crossing check and scan insertion find them by
module and instance name.

cdc_sync
^^^^^^^^

``cdc_sync #(WIDTH, STAGES)`` is a chain of ``STAGES`` flops per bit (2 by default), named
``sync_stage1``, ``sync_stage2`` and so on. Each bit of ``q`` follows ``d`` two edges of ``clk``
after ``d`` was captured, and ``rst_n`` clears every stage to 0. It is used only for single-bit
levels, Gray-coded pointers and request/acknowledge toggles.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - destination clock and its reset
   * - ``d[WIDTH-1:0]``
     - in
     - signal from the other domain
   * - ``q[WIDTH-1:0]``
     - out
     - synchronized copy

reset_sync
^^^^^^^^^^

``rst_n_out`` falls as soon as ``rst_n_in`` falls, and rises on the second rising edge of ``clk``
after ``rst_n_in`` has risen. With ``test_mode`` at 1 the raw reset is blocked at the flops and
``rst_n_out`` is held at 1, so scan shift and capture never see a functional reset. The top feeds
each crossing half with the AND of both raw resets, so either reset asserts both halves at once
and each half is released in its own clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - clock of the domain that uses the reset
   * - ``rst_n_in``
     - in
     - raw reset, or the AND of two raw resets
   * - ``test_mode``
     - in
     - 1 holds ``rst_n_out`` inactive
   * - ``rst_n_out``
     - out
     - reset for the domain, released synchronously

clock_gate
^^^^^^^^^^

``clock_gate`` holds one ``sg13g2_slgcp_1`` cell named ``u_cell`` (``enable`` on ``GATE``,
``test_enable`` on ``SCE``, ``clk`` on ``CLK``, ``gated_clk`` on ``GCLK``). The cell's latch is
open while ``clk`` is low, so the value of ``enable | test_enable`` just before a rising edge
decides whether that edge reaches ``gated_clk``. No glitch can appear on ``gated_clk`` while
``clk`` is high.

async_fifo
^^^^^^^^^^

``async_fifo #(WIDTH, DEPTH_LOG2)`` holds ``2**DEPTH_LOG2`` words in flops of the write domain. The
read side selects a word with its own pointer, and the write and read pointers cross as Gray codes
through ``cdc_sync``. The read side may run on a regional gated clock (``rd_clk``). Its write-pointer
synchronizer and ``rd_wake`` run on the ungated clock of the same domain (``rd_sync_clk``), so a
stopped region still learns that words are waiting and can ask for its gate to open.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``wr_clk``, ``wr_rst_n``
     - in
     - write clock and its crossing-half reset
   * - ``wr_valid``, ``wr_data[WIDTH-1:0]``
     - in
     - a word is written on a ``wr_clk`` edge with ``wr_valid`` and ``wr_ready`` both 1
   * - ``wr_ready``
     - out
     - registered not-full flag, 0 during reset
   * - ``rd_clk``
     - in
     - read clock, gated or not
   * - ``rd_sync_clk``
     - in
     - ungated clock of the read domain
   * - ``rd_rst_n``
     - in
     - read-side crossing-half reset
   * - ``rd_valid``, ``rd_data[WIDTH-1:0]``
     - out
     - the FIFO is not empty and ``rd_data`` is its oldest word
   * - ``rd_ready``
     - in
     - pops the oldest word on an ``rd_clk`` edge while ``rd_valid`` is 1
   * - ``rd_wake``
     - out
     - ``rd_valid`` registered on ``rd_sync_clk``

A word written on ``wr_clk`` edge k shows as ``rd_valid`` two or three ``rd_sync_clk`` edges later,
and ``rd_wake`` follows one edge after that. A place freed by a pop is seen by ``wr_ready`` three or
four ``wr_clk`` edges later, because ``wr_ready`` is itself registered. A write while ``wr_ready`` is
0 is dropped. After either reset both ends start empty, ``wr_ready`` rises on the first ``wr_clk`` edge
after release, and ``rd_valid`` stays 0 until a new word arrives.

sram_sp_512x32
^^^^^^^^^^^^^^

The single-port wrapper holds ``RM_IHPSG13_1P_512x32_c2_bm_bist`` as ``u_macro`` and the read
capture register ``rdata_q``. ``A_DLY`` is tied to 1, the BIST inputs are tied off with
``A_BIST_EN`` at 0, and the bit mask is all ones. ``A_MEN`` is ``enable``, ``A_WEN`` is ``write``
and ``A_REN`` is the inverse of ``write``, so a write leaves the macro output unchanged.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Caller drives
     - Result
   * - k
     - ``enable`` 1, ``write`` 0, ``addr``
     - the macro reads on the edge that ends cycle k
   * - k + 2
     -
     - ``rdata`` holds the word, until the next read reaches the capture register
   * - j
     - ``enable`` 1, ``write`` 1, ``addr``, ``wdata``
     - a read requested in cycle j + 1 or later returns ``wdata``

All inputs must come from registers of the caller, and ``rdata`` is loaded on every edge because
the macro's 6.6 ns clock-to-output leaves no room for other logic on that path.

sram_tp_512x32
^^^^^^^^^^^^^^

The two-port wrapper holds ``RM_IHPSG13_2P_512x32_c2_bm_bist`` as ``u_macro``. Port A only writes
(``A_MEN`` is ``write_a``, ``A_WEN`` is 1, ``A_REN`` is 0) on ``clk_a``, the tunnel's gated clock.
Port B only reads (``B_MEN`` is ``read_b``, ``B_REN`` is 1) on ``clk_b``, which is ``utmi_clk``,
and its output is captured in a register on ``clk_b``. A read requested in ``clk_b`` cycle k returns
its word in cycle k + 2, as for the single-port wrapper. A read and a write of the same address
within one period of either clock give an undefined read word. The slot protocol never does this,
because a slot is written only while it is free and read only while it is full.
