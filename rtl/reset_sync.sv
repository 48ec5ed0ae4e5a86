// Reset synchroniser: asynchronous assertion, release after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_n;
  logic sync_stage1;
  logic sync_stage2;

  // In test mode the raw reset is blocked here, so scan shift never sees it.
  assign reset_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst_n_out = sync_stage2 | test_mode;

endmodule
