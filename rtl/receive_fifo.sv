// Receive FIFO from link_rx_clk to the core clock, with a fill level on the read side
module receive_fifo #(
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
  input  logic [33:0] wr_data,
  output logic        wr_clear,

  input  logic        rd_clk,
  input  logic        rd_sync_clk,
  input  logic        rd_rst_n,
  input  logic        rd_peer_rst_n,
  output logic        rd_peer_reset,
  output logic        rd_valid,
  output logic [33:0] rd_data,
  input  logic        rd_ready,
  output logic [5:0]  rd_level,
  output logic        rd_wake
);

  localparam int DEPTH_LOG2 = 5;
  localparam int DEPTH      = 2 ** DEPTH_LOG2;
  localparam int STAGES     = 4;
  localparam int GATED_ROWS = ROW_GATES ? DEPTH : 0;

  // One copy of the one-hot read select: the resizer buffers its fanout.
  // This read path is short, and every further copy costs 32 scan flops.
  localparam int COPIES    = 1;
  localparam int COPY_BITS = 34;

  // A packed array, because Yosys reads an unpacked one as a memory and
  // cannot map a memory with a write clock per row.
  logic [DEPTH-1:0][33:0] storage;

  logic [5:0] wr_binary;
  logic [5:0] wr_binary_next;
  logic [5:0] wr_gray;
  logic       push;
  logic       wr_block;
  logic       wr_clearing;
  logic       wr_holding;

  logic [5:0] wr_gray_synced;
  logic [5:0] wr_binary_synced;
  logic [5:0] rd_binary;
  logic [5:0] rd_binary_next;
  logic [5:0] rd_gray;
  logic       rd_clear;
  logic       rd_block;
  logic       rd_clearing;
  logic       rd_holding;
  logic       rd_reset_wake;

  logic [DEPTH_LOG2-1:0] select_index;
  logic [DEPTH-1:0]      select_next;

  // reset handshake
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
    .wake           ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  crossing_reset u_rd_reset (
    .clk            (rd_sync_clk),
    .local_clk      (rd_clk),
    .rst_n          (rd_rst_n),
    .peer_raw_rst_n (rd_peer_rst_n),
    .clearing       (rd_clearing),
    .peer_clearing  (wr_clearing),
    .holding        (rd_holding),
    .peer_holding   (wr_holding),
    .clear          (rd_clear),
    .block          (rd_block),
    .peer_reset     (rd_peer_reset),
    .wake           (rd_reset_wake)
  );

  // write side
  // The link side never waits. The core side reads faster than the link
  // writes and cuts a stalled through frame short before the level reaches
  // the top, so there is no full flag and no read pointer on this side.
  // Words that arrive while the handshake blocks this side are dropped.
  assign push           = wr_valid & ~wr_block;
  assign wr_binary_next = wr_binary + 6'(push);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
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

  // read side, pointer synchroniser on the ungated clock
  cdc_sync #(
    .WIDTH  (6),
    .STAGES (STAGES)
  ) u_wr_gray_sync (
    .clk   (rd_sync_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  always_comb begin
    for (int position = 0; position < 6; position++) begin
      wr_binary_synced[position] = ^(wr_gray_synced >> position);
    end
  end

  always_ff @(posedge rd_sync_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_wake <= 1'b0;
    end else begin
      rd_wake <= rd_valid | rd_reset_wake;
    end
  end

  assign rd_valid       = (wr_gray_synced != rd_gray) & ~rd_block;
  assign rd_level       = rd_block ? 6'd0 : wr_binary_synced - rd_binary;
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
    localparam int HIGH = ((LOW + COPY_BITS < 34) ? LOW + COPY_BITS : 34) - 1;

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
