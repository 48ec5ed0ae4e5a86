// Event count from a source clock to a destination clock through a Gray-coded counter
module event_crossing (
  input  logic       src_clk,
  input  logic       src_rst_n,
  input  logic       event_pulse,

  input  logic       dst_clk,
  input  logic       dst_rst_n,
  output logic [2:0] count
);

  logic [2:0] src_binary;
  logic [2:0] src_binary_next;
  logic [2:0] src_gray;
  logic [2:0] gray_synced;
  logic [2:0] dst_binary;
  logic [2:0] dst_binary_q;

  // source side
  assign src_binary_next = src_binary + {2'b00, event_pulse};

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_binary <= '0;
      src_gray   <= '0;
    end else begin
      src_binary <= src_binary_next;
      src_gray   <= src_binary_next ^ (src_binary_next >> 1);
    end
  end

  // destination side
  cdc_sync #(
    .WIDTH (3)
  ) u_gray_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_gray),
    .q     (gray_synced)
  );

  assign dst_binary[2] = gray_synced[2];
  assign dst_binary[1] = gray_synced[2] ^ gray_synced[1];
  assign dst_binary[0] = gray_synced[2] ^ gray_synced[1] ^ gray_synced[0];

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_binary_q <= '0;
    end else begin
      dst_binary_q <= dst_binary;
    end
  end

  // events seen since the previous destination cycle
  assign count = dst_binary - dst_binary_q;

endmodule
