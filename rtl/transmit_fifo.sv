// Transmit FIFO from the core clock to link_tx_clk, with a free count on the write side
module transmit_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [32:0] wr_data,
  output logic [5:0]  wr_free,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [32:0] rd_data,
  input  logic        rd_ready
);

  localparam int DEPTH_LOG2 = 5;
  localparam int DEPTH      = 2 ** DEPTH_LOG2;

  logic [32:0] storage [DEPTH];

  logic [5:0] wr_binary;
  logic [5:0] wr_binary_next;
  logic [5:0] wr_gray;
  logic [5:0] rd_gray_synced;
  logic [5:0] rd_binary_synced;

  logic [5:0] rd_binary;
  logic [5:0] rd_binary_next;
  logic [5:0] rd_gray;
  logic [5:0] wr_gray_synced;

  // write side
  // The writer never overfills: the packet mux checks wr_free before every
  // frame and every through word, so there is no full flag here.
  assign wr_binary_next = wr_binary + 6'(wr_valid);

  always_comb begin
    for (int position = 0; position < 6; position++) begin
      rd_binary_synced[position] = ^(rd_gray_synced >> position);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_free   <= 6'(DEPTH);
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
      wr_free   <= 6'(DEPTH) - (wr_binary_next - rd_binary_synced);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid) begin
      storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  cdc_sync #(
    .WIDTH (6)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // read side
  cdc_sync #(
    .WIDTH (6)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  assign rd_valid       = (wr_gray_synced != rd_gray);
  assign rd_data        = storage[rd_binary[DEPTH_LOG2-1:0]];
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
