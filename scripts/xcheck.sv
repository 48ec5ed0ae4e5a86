// Four-state reset check of istres_utr: control outputs must be known after reset
`timescale 1ns/1ps

module xcheck_tb;

  logic        core_clk = 0;
  logic        link_tx_clk = 0;
  logic        link_rx_clk = 0;
  logic        utmi_clk = 0;
  logic        hclk = 0;
  logic        core_rst_n = 0;
  logic        link_tx_rst_n = 0;
  logic        link_rx_rst_n = 0;
  logic        utmi_rst_n = 0;
  logic        hreset_n = 0;

  logic [31:0] pcs_tx_data;
  logic [3:0]  pcs_tx_ctrl;
  logic        thru_in_ready;
  logic [31:0] thru_out_data;
  logic        thru_out_last;
  logic        thru_out_valid;
  logic [7:0]  tx_data [4];
  logic        tx_valid [4];
  logic [1:0]  op_mode [4];
  logic [1:0]  xcvr_select [4];
  logic        term_select [4];
  logic        suspend_m [4];
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [9:0]  scan_out;

  always #4.3475 core_clk = ~core_clk;
  always #5.0 link_tx_clk = ~link_tx_clk;
  always #5.0 link_rx_clk = ~link_rx_clk;
  always #8.333 utmi_clk = ~utmi_clk;
  always #10.0 hclk = ~hclk;

  // Inputs at idle: links down, no tokens, no transfers, functional mode
  istres_utr dut (
    .core_clk          (core_clk),
    .link_tx_clk       (link_tx_clk),
    .link_rx_clk       (link_rx_clk),
    .utmi_clk          (utmi_clk),
    .hclk              (hclk),
    .core_rst_n        (core_rst_n),
    .link_tx_rst_n     (link_tx_rst_n),
    .link_rx_rst_n     (link_rx_rst_n),
    .utmi_rst_n        (utmi_rst_n),
    .hreset_n          (hreset_n),
    .pcs_tx_data       (pcs_tx_data),
    .pcs_tx_ctrl       (pcs_tx_ctrl),
    .pcs_rx_data       (32'd0),
    .pcs_rx_ctrl       (4'd0),
    .pcs_rx_valid      (1'b0),
    .pcs_rx_locked     (1'b0),
    .thru_in_data      (32'd0),
    .thru_in_last      (1'b0),
    .thru_in_valid     (1'b0),
    .thru_in_ready     (thru_in_ready),
    .thru_out_data     (thru_out_data),
    .thru_out_last     (thru_out_last),
    .thru_out_valid    (thru_out_valid),
    .thru_out_ready    (1'b1),
    .utmi0_tx_data     (tx_data[0]),
    .utmi0_tx_valid    (tx_valid[0]),
    .utmi0_tx_ready    (1'b0),
    .utmi0_rx_data     (8'd0),
    .utmi0_rx_valid    (1'b0),
    .utmi0_rx_active   (1'b0),
    .utmi0_rx_error    (1'b0),
    .utmi0_line_state  (2'd0),
    .utmi0_op_mode     (op_mode[0]),
    .utmi0_xcvr_select (xcvr_select[0]),
    .utmi0_term_select (term_select[0]),
    .utmi0_suspend_m   (suspend_m[0]),
    .utmi1_tx_data     (tx_data[1]),
    .utmi1_tx_valid    (tx_valid[1]),
    .utmi1_tx_ready    (1'b0),
    .utmi1_rx_data     (8'd0),
    .utmi1_rx_valid    (1'b0),
    .utmi1_rx_active   (1'b0),
    .utmi1_rx_error    (1'b0),
    .utmi1_line_state  (2'd0),
    .utmi1_op_mode     (op_mode[1]),
    .utmi1_xcvr_select (xcvr_select[1]),
    .utmi1_term_select (term_select[1]),
    .utmi1_suspend_m   (suspend_m[1]),
    .utmi2_tx_data     (tx_data[2]),
    .utmi2_tx_valid    (tx_valid[2]),
    .utmi2_tx_ready    (1'b0),
    .utmi2_rx_data     (8'd0),
    .utmi2_rx_valid    (1'b0),
    .utmi2_rx_active   (1'b0),
    .utmi2_rx_error    (1'b0),
    .utmi2_line_state  (2'd0),
    .utmi2_op_mode     (op_mode[2]),
    .utmi2_xcvr_select (xcvr_select[2]),
    .utmi2_term_select (term_select[2]),
    .utmi2_suspend_m   (suspend_m[2]),
    .utmi3_tx_data     (tx_data[3]),
    .utmi3_tx_valid    (tx_valid[3]),
    .utmi3_tx_ready    (1'b0),
    .utmi3_rx_data     (8'd0),
    .utmi3_rx_valid    (1'b0),
    .utmi3_rx_active   (1'b0),
    .utmi3_rx_error    (1'b0),
    .utmi3_line_state  (2'd0),
    .utmi3_op_mode     (op_mode[3]),
    .utmi3_xcvr_select (xcvr_select[3]),
    .utmi3_term_select (term_select[3]),
    .utmi3_suspend_m   (suspend_m[3]),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (10'd0),
    .scan_out          (scan_out)
  );

  // Unknown outputs by name
  localparam int CHECKED = 48;

  string names [CHECKED];
  int    unknown_samples [CHECKED];
  real   first_unknown_ns [CHECKED];
  int    samples = 0;
  int    index;

  task automatic sample(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 1);
    names[index] = name;
    if (^(value & mask) === 1'bx) begin
      if (unknown_samples[index] == 0)
        first_unknown_ns[index] = $realtime;
      unknown_samples[index]++;
    end
    index++;
  endtask

  task automatic sample_outputs();
    samples++;
    index = 0;
    sample("pcs_tx_data", pcs_tx_data, 32);
    sample("pcs_tx_ctrl", 32'(pcs_tx_ctrl), 4);
    sample("thru_in_ready", 32'(thru_in_ready), 1);
    sample("thru_out_valid", 32'(thru_out_valid), 1);
    sample("thru_out_last", 32'(thru_out_last), 1);
    sample("thru_out_data", thru_out_valid === 1'b1 ? thru_out_data : 32'd0, 32);
    for (int port = 0; port < 4; port++) begin
      sample($sformatf("utmi%0d_tx_valid", port), 32'(tx_valid[port]), 1);
      sample($sformatf("utmi%0d_op_mode", port), 32'(op_mode[port]), 2);
      sample($sformatf("utmi%0d_xcvr_select", port), 32'(xcvr_select[port]), 2);
      sample($sformatf("utmi%0d_term_select", port), 32'(term_select[port]), 1);
      sample($sformatf("utmi%0d_suspend_m", port), 32'(suspend_m[port]), 1);
      sample($sformatf("utmi%0d_tx_data", port), tx_valid[port] === 1'b1 ? 32'(tx_data[port]) : 32'd0, 8);
    end
    sample("ahb_hreadyout", 32'(ahb_hreadyout), 1);
    sample("ahb_hresp", 32'(ahb_hresp), 1);
    sample("ahb_irq", 32'(ahb_irq), 1);
    sample("scan_out", 32'(scan_out), 10);
  endtask

  // Reset sequence
  // The raw resets are released at unrelated times, and hreset_n just after
  // a rising hclk edge because the chip releases it in step with hclk.
  real release_ns = 0.0;

  initial begin
    #150.0 core_rst_n = 1;
    #7.3   link_tx_rst_n = 1;
    #11.9  link_rx_rst_n = 1;
    #23.1  utmi_rst_n = 1;
  end

  initial begin
    repeat (12) @(posedge hclk);
    #1.0 hreset_n = 1;
  end

  // Sampling window
  // Outputs are read at 1 ns steps from the last release for 400 core cycles.
  initial begin
    int steps;
    wait (core_rst_n && link_tx_rst_n && link_rx_rst_n && utmi_rst_n && hreset_n);
    release_ns = $realtime;
    steps = int'(400 * 8.695);
    for (int step = 0; step < steps; step++) begin
      #1.0;
      sample_outputs();
    end
    report();
    $finish;
  end

  function automatic void report();
    int failed;
    failed = 0;
    $display("xcheck: resets released by %0.1f ns, %0d outputs read in %0d samples at 1 ns up to %0.1f ns",
             release_ns, index, samples, $realtime);
    for (int i = 0; i < index; i++)
      if (unknown_samples[i] != 0) begin
        $display("xcheck: UNKNOWN %s in %0d samples, first at %0.1f ns", names[i], unknown_samples[i],
                 first_unknown_ns[i]);
        failed++;
      end
    if (failed == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d outputs unknown after reset", failed);
  endfunction

endmodule
