// Receive FIFO from link_rx_clk to the core clock, with a fill level on the read side
module receive_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [33:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_sync_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [33:0] rd_data,
  input  logic        rd_ready,
  output logic [5:0]  rd_level,
  output logic        rd_wake
);

  localparam int DEPTH_LOG2 = 5;
  localparam int DEPTH      = 2 ** DEPTH_LOG2;

  logic [33:0] storage [DEPTH];

  logic [5:0] wr_binary;
  logic [5:0] wr_binary_next;
  logic [5:0] wr_gray;

  logic [5:0] wr_gray_synced;
  logic [5:0] wr_binary_synced;
  logic [5:0] rd_binary;
  logic [5:0] rd_binary_next;
  logic [5:0] rd_gray;

  // write side
  // The link side never waits. The core side reads faster than the link
  // writes and cuts a stalled through frame short before the level reaches
  // the top, so there is no full flag and no read pointer on this side.
  assign wr_binary_next = wr_binary + 6'(wr_valid);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid) begin
      storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // read side, pointer synchroniser on the ungated clock
  cdc_sync #(
    .WIDTH (6)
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
      rd_wake <= (wr_gray_synced != rd_gray);
    end
  end

  assign rd_valid       = (wr_gray_synced != rd_gray);
  assign rd_data        = storage[rd_binary[DEPTH_LOG2-1:0]];
  assign rd_level       = wr_binary_synced - rd_binary;
  assign rd_binary_next = rd_binary + 6'(rd_valid && rd_ready);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
