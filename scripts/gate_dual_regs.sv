// Gate check of the register block: two blocks on the same random stimulus, one with its clock
// gate working and one with scan_en holding it open, must agree on every output in every cycle
`timescale 1ns/1ps

module gate_dual_regs;
  logic hclk = 0, core_clk = 0, utmi_clk = 0;
  always #10.0 hclk = ~hclk;
  always #4.3475 core_clk = ~core_clk;
  always #8.333 utmi_clk = ~utmi_clk;

  logic hreset_n = 0, core_rst_n = 0, core_raw_rst_n = 0, utmi_rst_n = 0, utmi_raw_rst_n = 0;
  logic hsel = 0, hwrite = 0, hready = 1;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic [2:0]  hsize = 2;
  logic [31:0] hwdata = 0;
  logic [3:0]  tunnel_up = 0, replay_started = 0, context_overflow = 0;
  logic        frame_sent = 0, frame_received = 0, crc_error = 0, thru_truncated = 0, thru_stopped = 0;
  logic        pcs_rx_locked = 0;

  logic        hreadyout [2], hresp [2], irq [2], enable [2], config_wake [2];
  logic [31:0] hrdata [2];
  logic [5:0]  force_on [2];
  logic [15:0] replay_timeout [2];
  logic [7:0]  drr_quantum [2];

  for (genvar i = 0; i < 2; i++) begin : g_dut
    reg_block u_regs (
      .hclk(hclk), .hreset_n(hreset_n), .scan_en(i == 1),
      .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
      .hready(hready), .hreadyout(hreadyout[i]), .hrdata(hrdata[i]), .hresp(hresp[i]), .irq(irq[i]),
      .core_clk(core_clk), .clk_regs(core_clk), .core_rst_n(core_rst_n), .core_raw_rst_n(core_raw_rst_n),
      .enable(enable[i]), .force_on(force_on[i]), .replay_timeout(replay_timeout[i]),
      .drr_quantum(drr_quantum[i]), .config_wake(config_wake[i]),
      .clk_tunnel({4{core_clk}}), .clk_link(core_clk), .tunnel_up(tunnel_up), .frame_sent(frame_sent),
      .replay_started(replay_started), .frame_received(frame_received), .crc_error(crc_error),
      .thru_truncated(thru_truncated), .thru_stopped(thru_stopped), .pcs_rx_locked(pcs_rx_locked),
      .utmi_clk(utmi_clk), .utmi_rst_n(utmi_rst_n), .utmi_raw_rst_n(utmi_raw_rst_n),
      .context_overflow(context_overflow));
  end

  // bus: random transfers, mostly good, driven at the falling edge
  task automatic bus();
    forever begin
      @(negedge hclk);
      hwdata <= $urandom();
      if ($urandom_range(0, 2) == 0) begin
        hsel   <= 1;
        htrans <= $urandom_range(0, 7) == 0 ? 2'($urandom()) : 2'b10;
        hwrite <= $urandom_range(0, 1);
        haddr  <= $urandom_range(0, 19) == 0 ? 12'($urandom()) : 12'($urandom_range(0, 13) * 4);
        hsize  <= $urandom_range(0, 19) == 0 ? 3'($urandom()) : 3'd2;
      end else begin
        hsel   <= $urandom_range(0, 9) == 0;
        htrans <= 2'b00;
      end
      hready <= $urandom_range(0, 9) != 0;
    end
  endtask

  task automatic core_events();
    forever begin
      @(negedge core_clk);
      frame_sent     <= $urandom_range(0, 40) == 0;
      frame_received <= $urandom_range(0, 40) == 0;
      crc_error      <= $urandom_range(0, 200) == 0;
      replay_started <= 4'($urandom_range(0, 300) == 0 ? $urandom() : 0);
      thru_truncated <= $urandom_range(0, 150) == 0;
      thru_stopped   <= $urandom_range(0, 150) == 0;
      if ($urandom_range(0, 3000) == 0) tunnel_up <= $urandom();
      if ($urandom_range(0, 5000) == 0) pcs_rx_locked <= ~pcs_rx_locked;
    end
  endtask

  task automatic utmi_events();
    forever begin
      @(negedge utmi_clk);
      context_overflow <= 4'($urandom_range(0, 200) == 0 ? $urandom() : 0);
    end
  endtask

  task automatic resets();
    forever begin
      repeat ($urandom_range(20000, 80000)) @(negedge hclk);
      case ($urandom_range(0, 2))
        0: begin hreset_n <= 0; repeat (6) @(negedge hclk); @(posedge hclk); #1 hreset_n <= 1; end
        1: begin core_raw_rst_n <= 0; core_rst_n <= 0; repeat (6) @(negedge hclk); core_raw_rst_n <= 1;
                 repeat (2) @(negedge core_clk); core_rst_n <= 1; end
        2: begin utmi_raw_rst_n <= 0; utmi_rst_n <= 0; repeat (6) @(negedge hclk); utmi_raw_rst_n <= 1;
                 repeat (2) @(negedge utmi_clk); utmi_rst_n <= 1; end
      endcase
    end
  endtask

  int cycles = 0, closed = 0, mismatches = 0, irq_cycles = 0, writes = 0;
  always @(negedge hclk) if (hreset_n) begin
    cycles++;
    if (!(g_dut[0].u_regs.bus_flags | g_dut[0].u_regs.bus_held_q)) closed++;
    if (irq[0]) irq_cycles++;
    if (g_dut[0].u_regs.write_q) writes++;
    if (hreadyout[0] != hreadyout[1] || hresp[0] != hresp[1] || irq[0] != irq[1] || hrdata[0] != hrdata[1] ||
        enable[0] != enable[1] || force_on[0] != force_on[1] || config_wake[0] != config_wake[1] ||
        replay_timeout[0] != replay_timeout[1] || drr_quantum[0] != drr_quantum[1]) begin
      mismatches++;
      if (mismatches <= 10) $display("gate-dual regs: outputs differ at %0.1f ns: hrdata %h %h irq %b%b", $realtime, hrdata[0], hrdata[1], irq[0], irq[1]);
    end
  end

  int seed;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (8) @(negedge hclk);
    core_raw_rst_n <= 1; utmi_raw_rst_n <= 1;
    repeat (2) @(negedge hclk);
    core_rst_n <= 1; utmi_rst_n <= 1;
    @(posedge hclk); #1 hreset_n <= 1;
    fork
      bus();
      core_events();
      utmi_events();
      resets();
    join_none
    repeat (1_000_000) @(negedge hclk);
    $display("gate-dual regs: seed %0d, %0d cycles, gate shut in %0d, %0d writes, irq high in %0d, %0d cycles differ",
             seed, cycles, closed, writes, irq_cycles, mismatches);
    if (mismatches == 0) $display("gate-dual regs: PASS"); else $display("gate-dual regs: FAIL");
    $finish;
  end
endmodule
