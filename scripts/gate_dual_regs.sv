// Register block with its bus gate working, against a copy with scan_en holding it open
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
  logic [5:0]  force_on [2], reset_wake [2];
  logic [15:0] replay_timeout [2];
  logic [7:0]  drr_quantum [2];

  // region gates, shared by both copies
  // Regions 0 to 3 are the tunnels, 4 the link and 5 the registers. The enable is registered once
  // on core_clk from the region's activity and the gated copy's wake flags, and the configuration
  // copy also wakes the tunnels and the registers. The top keeps each gate open one cycle longer,
  // which is left out here so that no clear can rely on that cycle.
  logic [5:0] busy = 0;
  logic [5:0] region_enable_q;
  logic [5:0] region_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      region_enable_q <= '1;
    end else begin
      region_enable_q <= busy | reset_wake[0] | {config_wake[0], 1'b0, {4{config_wake[0]}}};
    end
  end

  for (genvar region = 0; region < 6; region++) begin : g_region
    clock_gate u_cg_region (
      .clk(core_clk), .enable(region_enable_q[region]), .test_enable(1'b0), .gated_clk(region_clk[region]));
  end

  for (genvar i = 0; i < 2; i++) begin : g_dut
    reg_block u_regs (
      .hclk(hclk), .hreset_n(hreset_n), .scan_en(i == 1),
      .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
      .hready(hready), .hreadyout(hreadyout[i]), .hrdata(hrdata[i]), .hresp(hresp[i]), .irq(irq[i]),
      .core_clk(core_clk), .clk_regs(region_clk[5]), .core_rst_n(core_rst_n), .core_raw_rst_n(core_raw_rst_n),
      .enable(enable[i]), .force_on(force_on[i]), .replay_timeout(replay_timeout[i]),
      .drr_quantum(drr_quantum[i]), .config_wake(config_wake[i]), .reset_wake(reset_wake[i]),
      .clk_tunnel(region_clk[3:0]), .clk_link(region_clk[4]), .tunnel_up(tunnel_up), .frame_sent(frame_sent),
      .replay_started(replay_started), .frame_received(frame_received), .crc_error(crc_error),
      .thru_truncated(thru_truncated), .thru_stopped(thru_stopped), .pcs_rx_locked(pcs_rx_locked),
      .utmi_clk(utmi_clk), .utmi_rst_n(utmi_rst_n), .utmi_raw_rst_n(utmi_raw_rst_n),
      .context_overflow(context_overflow));
  end

  // Quiet stops the bus, the regions, the status inputs and the UTMI events, so that every gate
  // shuts. Owed writes of the configuration still go out.
  bit quiet = 0;
  int reads_owed = 0, writes_owed = 0;

  // bus: random transfers, mostly good, driven at the falling edge
  task automatic bus();
    forever begin
      @(negedge hclk);
      hwdata <= $urandom();
      if (writes_owed > 0) begin
        writes_owed--;
        hsel   <= 1;
        htrans <= 2'b10;
        hwrite <= 1;
        haddr  <= 12'((1 + writes_owed % 3) * 4);
        hsize  <= 3'd2;
        hready <= 1;
      end else if (quiet) begin
        hsel   <= 0;
        htrans <= 2'b00;
        hready <= 1;
      end else if (reads_owed > 0) begin
        reads_owed--;
        hsel   <= 1;
        htrans <= 2'b10;
        hwrite <= 0;
        haddr  <= 12'((12 - reads_owed % 12) * 4);
        hsize  <= 3'd2;
        hready <= 1;
      end else begin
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
    end
  endtask

  // Region activity and events. At the falling edge region_enable_q tells whether the region
  // clock passes the coming edge. An event pulses only then and only while the region stays busy,
  // so the link region also passes the edge that counts a second end of frame.
  task automatic core_events();
    logic [5:0] active;
    forever begin
      @(negedge core_clk);
      for (int region = 0; region < 6; region++) begin
        if (quiet) busy[region] = 0;
        else if (busy[region]) busy[region] = $urandom_range(0, 80) != 0;
        else busy[region] = $urandom_range(0, 400) == 0;
      end
      active = busy & region_enable_q;

      frame_sent     <= active[4] && $urandom_range(0, 9) == 0;
      frame_received <= active[4] && $urandom_range(0, 9) == 0;
      crc_error      <= active[4] && $urandom_range(0, 60) == 0;
      thru_truncated <= active[4] && $urandom_range(0, 40) == 0;
      thru_stopped   <= active[4] && $urandom_range(0, 40) == 0;
      for (int tunnel = 0; tunnel < 4; tunnel++)
        replay_started[tunnel] <= active[tunnel] && $urandom_range(0, 80) == 0;
      if (!quiet && $urandom_range(0, 3000) == 0) tunnel_up <= $urandom();
      if (!quiet && $urandom_range(0, 5000) == 0) pcs_rx_locked <= ~pcs_rx_locked;
    end
  endtask

  task automatic utmi_events();
    forever begin
      @(negedge utmi_clk);
      context_overflow <= 4'(!quiet && $urandom_range(0, 200) == 0 ? $urandom() : 0);
    end
  endtask

  // handshake liveness of the gated copy
  // After the last release a pair ends in three synchronised steps: the peer half sees clearing
  // and raises holding, this half sees holding and drops clearing, and the peer sees that and
  // drops clear. A step is four stages, a cycle for the asynchronous edge and at most four
  // registers (the core half's wake, the region enable, the gated edge that sets cleared, and
  // holding), so at most nine cycles of hclk, the slowest clock. Three steps take 27 hclk cycles,
  // 540 ns or 62 core cycles, and the bound adds about a quarter.
  localparam int HANDSHAKE_BOUND = 80;

  bit   watching = 0;
  real  released_at;
  int   watch_cycles = 0, handshakes = 0, handshake_longest = 0, handshakes_late = 0;
  logic handshakes_done;

  assign handshakes_done =
    !(g_dut[0].u_regs.core_clear | g_dut[0].u_regs.core_clearing |
      g_dut[0].u_regs.bus_core_clear | g_dut[0].u_regs.bus_core_clearing |
      g_dut[0].u_regs.bus_utmi_clear | g_dut[0].u_regs.bus_utmi_clearing |
      g_dut[0].u_regs.utmi_clear | g_dut[0].u_regs.utmi_clearing) && reset_wake[0] == 0;

  always @(negedge core_clk) if (watching) begin
    if (handshakes_done) begin
      handshakes++;
      if (watch_cycles > handshake_longest) handshake_longest = watch_cycles;
      watching = 0;
    end else if (watch_cycles == HANDSHAKE_BOUND) begin
      handshakes_late++;
      if (handshakes_late <= 5)
        $display("gate-dual regs: handshakes still running %0d core cycles after the release at %0.1f ns: clear/clearing core %b%b bus_core %b%b bus_utmi %b%b utmi %b%b, reset_wake %b, region gates %b",
                 HANDSHAKE_BOUND, released_at,
                 g_dut[0].u_regs.core_clear, g_dut[0].u_regs.core_clearing,
                 g_dut[0].u_regs.bus_core_clear, g_dut[0].u_regs.bus_core_clearing,
                 g_dut[0].u_regs.bus_utmi_clear, g_dut[0].u_regs.bus_utmi_clearing,
                 g_dut[0].u_regs.utmi_clear, g_dut[0].u_regs.utmi_clearing, reset_wake[0], region_enable_q);
      watching = 0;
    end else begin
      watch_cycles++;
    end
  end

  task automatic watch_handshakes();
    released_at  = $realtime;
    watch_cycles = 0;
    watching     = 1;
  endtask

  // Resets in the set given by which (hreset_n, core, utmi), asserted together and released in
  // random order
  task automatic apply_resets(logic [2:0] which);
    wait (!watching);
    if (which[0]) hreset_n <= 0;
    if (which[1]) begin core_raw_rst_n <= 0; core_rst_n <= 0; end
    if (which[2]) begin utmi_raw_rst_n <= 0; utmi_rst_n <= 0; end
    repeat (6) @(negedge hclk);
    fork
      if (which[0]) begin
        repeat ($urandom_range(0, 4)) @(negedge hclk);
        @(posedge hclk);
        #1 hreset_n <= 1;
      end
      if (which[1]) begin
        repeat ($urandom_range(0, 4)) @(negedge hclk);
        core_raw_rst_n <= 1;
        repeat (2) @(negedge core_clk);
        core_rst_n <= 1;
      end
      if (which[2]) begin
        repeat ($urandom_range(0, 4)) @(negedge hclk);
        utmi_raw_rst_n <= 1;
        repeat (2) @(negedge utmi_clk);
        utmi_rst_n <= 1;
      end
    join
    watch_handshakes();
  endtask

  // reset scenarios
  // Every set of resets comes once in mid-traffic and once with all gates shut, then traffic
  // resumes and every register is read. A shut scenario resets twice with a configuration write
  // between, so that the second reset finds the event counters at zero and clk_bus last run
  // outside a clear, and only the reset wakes can open the gates.
  int scenarios = 0;
  task automatic resets();
    logic [2:0] which;
    bit         shut;
    forever begin
      repeat ($urandom_range(2000, 8000)) @(negedge hclk);
      which = 3'(scenarios % 7 + 1);
      shut  = (scenarios / 7) % 2 == 1;
      scenarios++;
      if (shut) begin
        quiet = 1;
        repeat ($urandom_range(50, 200)) @(negedge hclk);
        apply_resets(which);
        repeat ($urandom_range(50, 200)) @(negedge hclk);
        writes_owed = 3;
        repeat ($urandom_range(50, 200)) @(negedge hclk);
        apply_resets(which);
        repeat ($urandom_range(100, 600)) @(negedge hclk);
        quiet = 0;
      end else begin
        apply_resets(which);
      end
      repeat ($urandom_range(0, 300)) @(negedge hclk);
      reads_owed = 24;
    end
  endtask

  // every output of both copies, at the falling edge of either clock
  int   cycles = 0, closed = 0, core_cycles = 0, regions_closed = 0, irq_cycles = 0, writes = 0, reads = 0;
  int   mismatches = 0;
  bit   started = 0;
  logic differs;

  assign differs = hreadyout[0] != hreadyout[1] || hresp[0] != hresp[1] || irq[0] != irq[1] ||
                   hrdata[0] != hrdata[1] || enable[0] != enable[1] || force_on[0] != force_on[1] ||
                   replay_timeout[0] != replay_timeout[1] || drr_quantum[0] != drr_quantum[1] ||
                   config_wake[0] != config_wake[1] || reset_wake[0] != reset_wake[1];

  function automatic void compare(string clock);
    if (differs) begin
      mismatches++;
      if (mismatches <= 10)
        $display("gate-dual regs: outputs differ at %0.1f ns (%s): hreadyout %b%b hresp %b%b irq %b%b hrdata %h %h enable %b%b force_on %h %h replay_timeout %h %h drr_quantum %h %h config_wake %b%b reset_wake %b %b, region gates %b",
                 $realtime, clock, hreadyout[0], hreadyout[1], hresp[0], hresp[1], irq[0], irq[1], hrdata[0], hrdata[1],
                 enable[0], enable[1], force_on[0], force_on[1], replay_timeout[0], replay_timeout[1],
                 drr_quantum[0], drr_quantum[1], config_wake[0], config_wake[1], reset_wake[0], reset_wake[1],
                 region_enable_q);
    end
  endfunction

  always @(negedge hclk) if (started) begin
    cycles++;
    if (!(g_dut[0].u_regs.bus_flags | g_dut[0].u_regs.bus_held_q)) closed++;
    if (irq[0]) irq_cycles++;
    if (g_dut[0].u_regs.write_q) writes++;
    if (g_dut[0].u_regs.transfer_q && !g_dut[0].u_regs.write_q) reads++;
    compare("hclk");
  end

  always @(negedge core_clk) if (started) begin
    core_cycles++;
    if (region_enable_q == 0) regions_closed++;
    compare("core_clk");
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
    started = 1;
    watch_handshakes();
    fork
      bus();
      core_events();
      utmi_events();
      resets();
    join_none
    repeat (1_000_000) @(negedge hclk);
    $display("gate-dual regs: seed %0d, %0d cycles, bus gate shut in %0d, all regions shut in %0d of %0d core cycles, %0d reset scenarios",
             seed, cycles, closed, regions_closed, core_cycles, scenarios);
    $display("gate-dual regs: %0d writes, %0d reads, irq high in %0d, %0d samples differ",
             writes, reads, irq_cycles, mismatches);
    $display("gate-dual regs: %0d reset handshakes, longest %0d core cycles, %0d over the bound of %0d",
             handshakes, handshake_longest, handshakes_late, HANDSHAKE_BOUND);
    if (mismatches == 0 && handshakes_late == 0 && handshakes > 0) $display("gate-dual regs: PASS");
    else $display("gate-dual regs: FAIL");
    $finish;
  end
endmodule
