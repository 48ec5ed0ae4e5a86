// Shift mode driver: one test clock on every clock port, a pseudo-random
// stream into each scan_in, every scan_out recorded
`timescale 1ns/1ps

module scan_flush_tb;

  logic       test_clk = 0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  always #20.0 test_clk = ~test_clk;

  // Resets are held inactive as well, since hreset_n reaches the AHB-Lite
  // flops without the test_mode bypass.
  istres_utr dut (
    .core_clk          (test_clk),
    .link_tx_clk       (test_clk),
    .link_rx_clk       (test_clk),
    .utmi_clk          (test_clk),
    .hclk              (test_clk),
    .core_rst_n        (1'b1),
    .link_tx_rst_n     (1'b1),
    .link_rx_rst_n     (1'b1),
    .utmi_rst_n        (1'b1),
    .hreset_n          (1'b1),
    .pcs_tx_data       (),
    .pcs_tx_ctrl       (),
    .pcs_rx_data       (32'd0),
    .pcs_rx_ctrl       (4'd0),
    .pcs_rx_valid      (1'b0),
    .pcs_rx_locked     (1'b0),
    .thru_in_data      (32'd0),
    .thru_in_last      (1'b0),
    .thru_in_valid     (1'b0),
    .thru_in_ready     (),
    .thru_out_data     (),
    .thru_out_last     (),
    .thru_out_valid    (),
    .thru_out_ready    (1'b0),
    .utmi0_tx_data     (),
    .utmi0_tx_valid    (),
    .utmi0_tx_ready    (1'b0),
    .utmi0_rx_data     (8'd0),
    .utmi0_rx_valid    (1'b0),
    .utmi0_rx_active   (1'b0),
    .utmi0_rx_error    (1'b0),
    .utmi0_line_state  (2'd0),
    .utmi0_op_mode     (),
    .utmi0_xcvr_select (),
    .utmi0_term_select (),
    .utmi0_suspend_m   (),
    .utmi1_tx_data     (),
    .utmi1_tx_valid    (),
    .utmi1_tx_ready    (1'b0),
    .utmi1_rx_data     (8'd0),
    .utmi1_rx_valid    (1'b0),
    .utmi1_rx_active   (1'b0),
    .utmi1_rx_error    (1'b0),
    .utmi1_line_state  (2'd0),
    .utmi1_op_mode     (),
    .utmi1_xcvr_select (),
    .utmi1_term_select (),
    .utmi1_suspend_m   (),
    .utmi2_tx_data     (),
    .utmi2_tx_valid    (),
    .utmi2_tx_ready    (1'b0),
    .utmi2_rx_data     (8'd0),
    .utmi2_rx_valid    (1'b0),
    .utmi2_rx_active   (1'b0),
    .utmi2_rx_error    (1'b0),
    .utmi2_line_state  (2'd0),
    .utmi2_op_mode     (),
    .utmi2_xcvr_select (),
    .utmi2_term_select (),
    .utmi2_suspend_m   (),
    .utmi3_tx_data     (),
    .utmi3_tx_valid    (),
    .utmi3_tx_ready    (1'b0),
    .utmi3_rx_data     (8'd0),
    .utmi3_rx_valid    (1'b0),
    .utmi3_rx_active   (1'b0),
    .utmi3_rx_error    (1'b0),
    .utmi3_line_state  (2'd0),
    .utmi3_op_mode     (),
    .utmi3_xcvr_select (),
    .utmi3_term_select (),
    .utmi3_suspend_m   (),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd0),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (),
    .ahb_hrdata        (),
    .ahb_hresp         (),
    .ahb_irq           (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Streams
  // Each chain gets its own 31-bit LFSR, so a chain that ends on the wrong
  // scan_out or a swap between chains shows as a mismatch.
  logic [30:0] lfsr [10];
  string       sent [10];
  string       seen [10];
  int          cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 3000;
    for (int chain = 0; chain < 10; chain++) begin
      lfsr[chain] = 31'h1234_567 * (chain + 3);
      sent[chain] = "";
      seen[chain] = "";
    end

    // Recorded before each edge, driven after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < 10; chain++) begin
        seen[chain] = {seen[chain], scan_out[chain] ? "1" : "0"};
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain] = {sent[chain], lfsr[chain][0] ? "1" : "0"};
      end
    end

    for (int chain = 0; chain < 10; chain++) begin
      $display("scan_in %0d %s", chain, sent[chain]);
      $display("scan_out %0d %s", chain, seen[chain]);
    end
    $finish;
  end

endmodule
