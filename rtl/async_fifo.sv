// Dual-clock FIFO. Words are stored in write-domain flops and read through a
// mux on the read side, qualified by Gray-coded pointers that cross through
// four-flop synchronisers. The write-pointer synchroniser and the wake flag run
// on the ungated read clock, so a stopped read region still learns of new data.
// Each half is reset by its own domain only, and a crossing_reset pair blocks
// and clears the other half through a handshake. Both halves keep their
// synchronisers and handshake flags on the ungated clock of their domain, so a
// reset of the other domain blocks a stopped half at once.
module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_sync_clk,
  input  logic             wr_rst_n,
  input  logic             wr_peer_rst_n,
  output logic             wr_peer_reset,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_sync_clk,
  input  logic             rd_rst_n,
  input  logic             rd_peer_rst_n,
  output logic             rd_peer_reset,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_wake
);

  localparam int DEPTH  = 2 ** DEPTH_LOG2;
  localparam int PTR    = DEPTH_LOG2 + 1;
  localparam int STAGES = 4;

  logic [WIDTH-1:0] storage [DEPTH];

  logic           push;
  logic [PTR-1:0] wr_binary;
  logic [PTR-1:0] wr_binary_next;
  logic [PTR-1:0] wr_gray;
  logic [PTR-1:0] wr_gray_next;
  logic [PTR-1:0] rd_gray_synced;
  logic [PTR-1:0] full_pattern;
  logic           wr_ready_q;
  logic           wr_clear;
  logic           wr_block;
  logic           wr_clearing;
  logic           wr_holding;

  logic           pop;
  logic [PTR-1:0] rd_binary;
  logic [PTR-1:0] rd_binary_next;
  logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] wr_gray_synced;
  logic           rd_clear;
  logic           rd_block;
  logic           rd_clearing;
  logic           rd_holding;
  logic           rd_reset_wake;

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
    .peer_reset     (wr_peer_reset),
    /* verilator lint_off PINCONNECTEMPTY */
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
  assign wr_ready       = wr_ready_q & ~wr_block;
  assign push           = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + PTR'(push);
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

  // Full when the writer is one lap ahead: the two top Gray bits differ.
  assign full_pattern = {~rd_gray_synced[PTR-1:PTR-2], rd_gray_synced[PTR-3:0]};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary  <= '0;
      wr_gray    <= '0;
      wr_ready_q <= 1'b0;
    end else if (wr_clear) begin
      wr_binary  <= '0;
      wr_gray    <= '0;
      wr_ready_q <= 1'b0;
    end else begin
      wr_binary  <= wr_binary_next;
      wr_gray    <= wr_gray_next;
      wr_ready_q <= (wr_gray_next != full_pattern);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  cdc_sync #(
    .WIDTH  (PTR),
    .STAGES (STAGES)
  ) u_rd_gray_sync (
    .clk   (wr_sync_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // read side
  cdc_sync #(
    .WIDTH  (PTR),
    .STAGES (STAGES)
  ) u_wr_gray_sync (
    .clk   (rd_sync_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  assign rd_valid       = (wr_gray_synced != rd_gray) & ~rd_block;
  assign rd_data        = storage[rd_binary[DEPTH_LOG2-1:0]];
  assign pop            = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + PTR'(pop);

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

  always_ff @(posedge rd_sync_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_wake <= 1'b0;
    end else begin
      rd_wake <= rd_valid | rd_reset_wake;
    end
  end

endmodule
