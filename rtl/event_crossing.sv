// Event count from a source clock to a destination clock through a Gray-coded
// counter. Each side is reset by its own domain only. A crossing_reset pair
// clears the source counter after a destination reset and holds the count at
// zero while the source is in reset, so a reset never shows as a burst of
// events. Events that the source counts while the destination is still
// blocked are reported together when the block ends.
module event_crossing (
  input  logic       src_clk,
  input  logic       src_sync_clk,
  input  logic       src_rst_n,
  input  logic       src_peer_rst_n,
  input  logic       event_pulse,

  input  logic       dst_clk,
  input  logic       dst_rst_n,
  input  logic       dst_peer_rst_n,
  output logic [2:0] count
);

  localparam int STAGES = 4;

  logic [2:0] src_binary;
  logic [2:0] src_binary_next;
  logic [2:0] src_gray;
  logic [2:0] gray_synced;
  logic [2:0] dst_binary;
  logic [2:0] dst_binary_q;

  logic       src_clear;
  logic       src_clearing;
  logic       src_holding;
  logic       dst_block;
  logic       dst_clearing;
  logic       dst_holding;

  // reset handshake
  // The source may run on a gated clock and then clears its counter when that
  // region next runs. Until then the destination counts nothing.
  crossing_reset u_src_reset (
    .clk            (src_sync_clk),
    .local_clk      (src_clk),
    .rst_n          (src_rst_n),
    .peer_raw_rst_n (src_peer_rst_n),
    .clearing       (src_clearing),
    .peer_clearing  (dst_clearing),
    .holding        (src_holding),
    .peer_holding   (dst_holding),
    .clear          (src_clear),
    /* verilator lint_off PINCONNECTEMPTY */
    .block          (),
    .peer_reset     (),
    .wake           ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  /* verilator lint_off PINCONNECTEMPTY */
  crossing_reset u_dst_reset (
    .clk            (dst_clk),
    .local_clk      (dst_clk),
    .rst_n          (dst_rst_n),
    .peer_raw_rst_n (dst_peer_rst_n),
    .clearing       (dst_clearing),
    .peer_clearing  (src_clearing),
    .holding        (dst_holding),
    .peer_holding   (src_holding),
    .clear          (),
    .block          (dst_block),
    .peer_reset     (),
    .wake           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // source side
  assign src_binary_next = src_binary + {2'b00, event_pulse};

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_binary <= '0;
      src_gray   <= '0;
    end else if (src_clear) begin
      src_binary <= '0;
      src_gray   <= '0;
    end else begin
      src_binary <= src_binary_next;
      src_gray   <= src_binary_next ^ (src_binary_next >> 1);
    end
  end

  // destination side
  cdc_sync #(
    .WIDTH  (3),
    .STAGES (STAGES)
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
    end else if (dst_block) begin
      dst_binary_q <= '0;
    end else begin
      dst_binary_q <= dst_binary;
    end
  end

  // events seen since the previous destination cycle
  assign count = dst_block ? 3'd0 : dst_binary - dst_binary_q;

endmodule
