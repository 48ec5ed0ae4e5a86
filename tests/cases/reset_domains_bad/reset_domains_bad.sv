// Two-clock case for the reset-domain check: the link half of a crossing is
// reset from the AND of both raw resets, as the block once did.
module reset_domains_bad (
  input  logic core_clk,
  input  logic link_rx_clk,
  input  logic core_rst_n,
  input  logic link_rx_rst_n,
  input  logic test_mode,
  input  logic data,
  output logic core_q,
  output logic link_q
);

  logic core_rst_sync_n;
  logic link_rx_core_rst_n;

  reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_reset_link_rx_core (
    .clk       (link_rx_clk),
    .rst_n_in  (core_rst_n & link_rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rx_core_rst_n)
  );

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_q <= 1'b0;
    end else begin
      core_q <= data;
    end
  end

  always_ff @(posedge link_rx_clk or negedge link_rx_core_rst_n) begin
    if (!link_rx_core_rst_n) begin
      link_q <= 1'b0;
    end else begin
      link_q <= data;
    end
  end

endmodule
