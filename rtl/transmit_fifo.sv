// Transmit FIFO from the core clock to link_tx_clk, with a free count on the write side.
// The read-pointer synchroniser and the reset handshake of the write side run on
// the ungated core clock (wr_sync_clk).
module transmit_fifo #(
  parameter bit ROW_GATES = 1'b0
) (
  // unused without ROW_GATES
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_enable,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        wr_clk,
  input  logic        wr_sync_clk,
  input  logic        wr_rst_n,
  input  logic        wr_peer_rst_n,
  input  logic        wr_valid,
  input  logic [32:0] wr_data,
  output logic [5:0]  wr_free,
  output logic        wr_blocked,
  output logic        wr_reset_wake,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_peer_rst_n,
  output logic        rd_valid,
  output logic [32:0] rd_data,
  input  logic        rd_ready
);

  localparam int DEPTH_LOG2 = 5;
  localparam int DEPTH      = 2 ** DEPTH_LOG2;
  localparam int STAGES     = 4;
  localparam int GATED_ROWS = ROW_GATES ? DEPTH : 0;

  // One copy of the one-hot read select: the resizer buffers its fanout.
  // This read path is short, and every further copy costs 32 scan flops.
  localparam int COPIES    = 1;
  localparam int COPY_BITS = 33;

  // A packed array, because Yosys reads an unpacked one as a memory and
  // cannot map a memory with a write clock per row.
  logic [DEPTH-1:0][32:0] storage;

  logic [5:0] wr_binary;
  logic [5:0] wr_binary_next;
  logic [5:0] wr_gray;
  logic [5:0] rd_gray_synced;
  logic [5:0] rd_binary_synced;
  logic [5:0] wr_free_q;
  logic       push;
  logic       wr_clear;
  logic       wr_block;
  logic       wr_clearing;
  logic       wr_holding;

  logic [5:0] rd_binary;
  logic [5:0] rd_binary_next;
  logic [5:0] rd_gray;
  logic [5:0] wr_gray_synced;
  logic       rd_clear;
  logic       rd_block;
  logic       rd_clearing;
  logic       rd_holding;

  logic [DEPTH_LOG2-1:0] select_index;
  logic [DEPTH-1:0]      select_next;

  // reset handshake
  // The write side's wake opens the link region's gate so that it clears its
  // pointers, and until then the read side sends idle words.
  crossing_reset u_wr_reset (
    .clk            (wr_sync_clk),
    .local_clk      (wr_clk),
    .rst_n          (wr_rst_n),
    .peer_raw_rst_n (wr_peer_rst_n),
    .clearing       (wr_clearing),
    .peer_clearing  (rd_clearing),
    .holding        (wr_holding),
    .peer_holding   (rd_holding),
    .clear          (wr_clear),
    .block          (wr_block),
    /* verilator lint_off PINCONNECTEMPTY */
    .peer_reset     (),
    .wake           (wr_reset_wake)
    /* verilator lint_on PINCONNECTEMPTY */
  );

  crossing_reset u_rd_reset (
    .clk            (rd_clk),
    .local_clk      (rd_clk),
    .rst_n          (rd_rst_n),
    .peer_raw_rst_n (rd_peer_rst_n),
    .clearing       (rd_clearing),
    .peer_clearing  (wr_clearing),
    .holding        (rd_holding),
    .peer_holding   (wr_holding),
    .clear          (rd_clear),
    .block          (rd_block),
    /* verilator lint_off PINCONNECTEMPTY */
    .peer_reset     (),
    .wake           ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // write side
  // The writer never overfills: the packet mux checks wr_free before every
  // frame and every through word, so there is no full flag here. Words
  // written while the handshake blocks the write side are dropped.
  assign push           = wr_valid & ~wr_block;
  assign wr_binary_next = wr_binary + 6'(push);
  assign wr_free        = wr_block ? 6'd0 : wr_free_q;
  assign wr_blocked     = wr_block;

  always_comb begin
    for (int position = 0; position < 6; position++) begin
      rd_binary_synced[position] = ^(rd_gray_synced >> position);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_free_q <= 6'(DEPTH);
    end else if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_free_q <= 6'(DEPTH);
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
      wr_free_q <= 6'(DEPTH) - (wr_binary_next - rd_binary_synced);
    end
  end

  // storage
  // With ROW_GATES each word is written on a clock of its own, gated by its
  // write strobe, in place of an enable mux on every bit.
  for (genvar row = 0; row < GATED_ROWS; row++) begin : gen_row
    logic row_write;
    logic row_clk;

    assign row_write = push && (wr_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(row));

    clock_gate u_cg_row (
      .clk         (wr_clk),
      .enable      (row_write),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      storage[row] <= wr_data;
    end
  end

  if (!ROW_GATES) begin : gen_enable
    always_ff @(posedge wr_clk) begin
      if (push) begin
        storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
      end
    end
  end

  cdc_sync #(
    .WIDTH  (6),
    .STAGES (STAGES)
  ) u_rd_gray_sync (
    .clk   (wr_sync_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // read side
  cdc_sync #(
    .WIDTH  (6),
    .STAGES (STAGES)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  assign rd_valid       = (wr_gray_synced != rd_gray) & ~rd_block;
  assign rd_binary_next = rd_binary + 6'(rd_valid && rd_ready);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // read mux
  // The select registers follow the next read pointer, clear included, so
  // rd_data always equals the word at rd_binary.
  assign select_index = rd_clear ? '0 : rd_binary_next[DEPTH_LOG2-1:0];
  assign select_next  = DEPTH'(1) << select_index;

  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_copy
    localparam int LOW  = copy * COPY_BITS;
    localparam int HIGH = ((LOW + COPY_BITS < 33) ? LOW + COPY_BITS : 33) - 1;

    logic [DEPTH-1:0]           select;
    logic [DEPTH-1:0][HIGH:LOW] term;
    logic [HIGH:LOW]            part;

    // keep: the copies are equal, and synthesis would merge them otherwise
    (* keep *)
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        select <= DEPTH'(1);
      end else begin
        select <= select_next;
      end
    end

    for (genvar row = 0; row < DEPTH; row++) begin : gen_term
      assign term[row] = storage[row][HIGH:LOW] & {(HIGH - LOW + 1){select[row]}};
    end

    always_comb begin
      part = '0;
      for (int row = 0; row < DEPTH; row++) begin
        part |= term[row];
      end
    end

    assign rd_data[HIGH:LOW] = part;
  end

endmodule
