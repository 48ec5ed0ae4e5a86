// Event count from a source clock to a destination clock through a Gray-coded
// counter. Each side is reset by its own domain only. The register block's
// crossing_reset pair for the two clocks clears the source counter after a
// destination reset and blocks the destination count while either side is in
// reset, so a reset never shows as a burst of events. The counter and the
// destination copy may run on gated clocks. The first two stages of the Gray
// synchroniser run on the free destination clock, and a difference between
// any two of the four stages asks for the gated one (dst_wake).
module event_crossing (
  input  logic       src_clk,
  input  logic       src_rst_n,
  input  logic       src_clear,
  input  logic       event_pulse,

  input  logic       dst_clk,
  input  logic       dst_sync_clk,
  input  logic       dst_rst_n,
  input  logic       dst_block,
  output logic [2:0] count,
  output logic       dst_wake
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
    end else if (src_clear) begin
      src_binary <= '0;
      src_gray   <= '0;
    end else begin
      src_binary <= src_binary_next;
      src_gray   <= src_binary_next ^ (src_binary_next >> 1);
    end
  end

  // destination side
  // Stages three and four only copy a settled value of the destination
  // domain, so they may skip edges while the gate is shut and catch up in
  // steps of more than one Gray code.
  logic [2:0] gray_stage2;
  logic [2:0] gray_stage3;

  cdc_sync #(
    .WIDTH (3)
  ) u_gray_sync (
    .clk   (dst_sync_clk),
    .rst_n (dst_rst_n),
    .d     (src_gray),
    .q     (gray_stage2)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      gray_stage3 <= '0;
      gray_synced <= '0;
    end else begin
      gray_stage3 <= gray_stage2;
      gray_synced <= gray_stage3;
    end
  end

  assign dst_wake = (gray_stage2 != gray_stage3) | (gray_stage3 != gray_synced);

  assign dst_binary[2] = gray_synced[2];
  assign dst_binary[1] = gray_synced[2] ^ gray_synced[1];
  assign dst_binary[0] = gray_synced[2] ^ gray_synced[1] ^ gray_synced[0];

  // A nonzero count opens the gate of dst_clk, so the copy follows on the
  // edge that the count is taken.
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
