`timescale 1ns/1ps

module istres_utr_tb;

  import istres_pkg::*;
  import istres_reference::*;
  import istres_bench::*;

  // register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONTROL        = 12'h004;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_DRR_QUANTUM    = 12'h00C;
  localparam logic [11:0] REG_FORCE_ON       = 12'h010;
  localparam logic [11:0] REG_HOP_COUNT      = 12'h014;
  localparam logic [11:0] REG_CRC_ERRORS     = 12'h040;
  localparam logic [11:0] REG_THRU_TRUNCATED = 12'h044;
  localparam logic [11:0] REG_UNMAPPED       = 12'hFFC;

  localparam logic [3:0] FAR_HOP = 4'd0;

  // clocks
  real    core_period;
  real    core_high;
  real    core_low;
  logic   core_clk;
  logic   link_tx_clk;
  logic   link_rx_clk;
  logic   utmi_clk;
  logic   hclk;

  // the seed comes first, so that the clock phases follow it
  int seed;
  bit seeded;

  initial begin
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    seeded = 1;
  end

  initial begin
    core_period = 8.695;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low  = core_period - core_high;
  end

  initial begin
    core_clk = 0;
    wait (seeded);
    #($urandom_range(8000) / 1000.0);
    forever begin
      #(core_low) core_clk = 1;
      #(core_high) core_clk = 0;
    end
  end

  initial begin
    link_tx_clk = 0;
    wait (seeded);
    #($urandom_range(9000) / 1000.0);
    forever begin
      #5.000 link_tx_clk = 1;
      #5.000 link_tx_clk = 0;
    end
  end

  // recovered clock 300 ppm slow against link_tx_clk
  initial begin
    link_rx_clk = 0;
    wait (seeded);
    #($urandom_range(9000) / 1000.0);
    forever begin
      #5.001 link_rx_clk = 1;
      #5.002 link_rx_clk = 0;
    end
  end

  initial begin
    utmi_clk = 0;
    wait (seeded);
    #($urandom_range(16000) / 1000.0);
    forever begin
      #8.333 utmi_clk = 1;
      #8.333 utmi_clk = 0;
    end
  end

  initial begin
    hclk = 0;
    wait (seeded);
    #($urandom_range(19000) / 1000.0);
    forever begin
      #10.000 hclk = 1;
      #10.000 hclk = 0;
    end
  end

  // resets
  logic core_rst_n;
  logic link_tx_rst_n;
  logic link_rx_rst_n;
  logic utmi_rst_n;
  logic hreset_n;

  initial begin
    core_rst_n    = 0;
    link_tx_rst_n = 0;
    link_rx_rst_n = 0;
    utmi_rst_n    = 0;
    hreset_n      = 0;
  end

  // block under test
  logic [31:0] pcs_tx_data;
  logic [3:0]  pcs_tx_ctrl;
  logic [31:0] pcs_rx_data;
  logic [3:0]  pcs_rx_ctrl;
  logic        pcs_rx_valid;
  logic        pcs_rx_locked;
  logic [31:0] thru_in_data;
  logic        thru_in_last;
  logic        thru_in_valid;
  logic        thru_in_ready;
  logic [31:0] thru_out_data;
  logic        thru_out_last;
  logic        thru_out_valid;
  logic        thru_out_ready;
  logic [7:0]  utmi_tx_data [4];
  logic        utmi_tx_valid [4];
  logic        utmi_tx_ready [4];
  logic [7:0]  utmi_rx_data [4];
  logic        utmi_rx_valid [4];
  logic        utmi_rx_active [4];
  logic        utmi_rx_error [4];
  logic [1:0]  utmi_line_state [4];
  logic [1:0]  utmi_op_mode [4];
  logic [1:0]  utmi_xcvr_select [4];
  logic        utmi_term_select [4];
  logic        utmi_suspend_m [4];
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [9:0]  scan_out;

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
    .pcs_rx_data       (pcs_rx_data),
    .pcs_rx_ctrl       (pcs_rx_ctrl),
    .pcs_rx_valid      (pcs_rx_valid),
    .pcs_rx_locked     (pcs_rx_locked),
    .thru_in_data      (thru_in_data),
    .thru_in_last      (thru_in_last),
    .thru_in_valid     (thru_in_valid),
    .thru_in_ready     (thru_in_ready),
    .thru_out_data     (thru_out_data),
    .thru_out_last     (thru_out_last),
    .thru_out_valid    (thru_out_valid),
    .thru_out_ready    (thru_out_ready),
    .utmi0_tx_data     (utmi_tx_data[0]),
    .utmi0_tx_valid    (utmi_tx_valid[0]),
    .utmi0_tx_ready    (utmi_tx_ready[0]),
    .utmi0_rx_data     (utmi_rx_data[0]),
    .utmi0_rx_valid    (utmi_rx_valid[0]),
    .utmi0_rx_active   (utmi_rx_active[0]),
    .utmi0_rx_error    (utmi_rx_error[0]),
    .utmi0_line_state  (utmi_line_state[0]),
    .utmi0_op_mode     (utmi_op_mode[0]),
    .utmi0_xcvr_select (utmi_xcvr_select[0]),
    .utmi0_term_select (utmi_term_select[0]),
    .utmi0_suspend_m   (utmi_suspend_m[0]),
    .utmi1_tx_data     (utmi_tx_data[1]),
    .utmi1_tx_valid    (utmi_tx_valid[1]),
    .utmi1_tx_ready    (utmi_tx_ready[1]),
    .utmi1_rx_data     (utmi_rx_data[1]),
    .utmi1_rx_valid    (utmi_rx_valid[1]),
    .utmi1_rx_active   (utmi_rx_active[1]),
    .utmi1_rx_error    (utmi_rx_error[1]),
    .utmi1_line_state  (utmi_line_state[1]),
    .utmi1_op_mode     (utmi_op_mode[1]),
    .utmi1_xcvr_select (utmi_xcvr_select[1]),
    .utmi1_term_select (utmi_term_select[1]),
    .utmi1_suspend_m   (utmi_suspend_m[1]),
    .utmi2_tx_data     (utmi_tx_data[2]),
    .utmi2_tx_valid    (utmi_tx_valid[2]),
    .utmi2_tx_ready    (utmi_tx_ready[2]),
    .utmi2_rx_data     (utmi_rx_data[2]),
    .utmi2_rx_valid    (utmi_rx_valid[2]),
    .utmi2_rx_active   (utmi_rx_active[2]),
    .utmi2_rx_error    (utmi_rx_error[2]),
    .utmi2_line_state  (utmi_line_state[2]),
    .utmi2_op_mode     (utmi_op_mode[2]),
    .utmi2_xcvr_select (utmi_xcvr_select[2]),
    .utmi2_term_select (utmi_term_select[2]),
    .utmi2_suspend_m   (utmi_suspend_m[2]),
    .utmi3_tx_data     (utmi_tx_data[3]),
    .utmi3_tx_valid    (utmi_tx_valid[3]),
    .utmi3_tx_ready    (utmi_tx_ready[3]),
    .utmi3_rx_data     (utmi_rx_data[3]),
    .utmi3_rx_valid    (utmi_rx_valid[3]),
    .utmi3_rx_active   (utmi_rx_active[3]),
    .utmi3_rx_error    (utmi_rx_error[3]),
    .utmi3_line_state  (utmi_line_state[3]),
    .utmi3_op_mode     (utmi_op_mode[3]),
    .utmi3_xcvr_select (utmi_xcvr_select[3]),
    .utmi3_term_select (utmi_term_select[3]),
    .utmi3_suspend_m   (utmi_suspend_m[3]),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (10'h000),
    .scan_out          (scan_out)
  );

  // models around the block
  logic utmi_in_reset;
  assign utmi_in_reset = !utmi_rst_n;

  usb_host #(.PORT(0)) host0 (
    .clk (utmi_clk), .tx_data (utmi_tx_data[0]), .tx_valid (utmi_tx_valid[0]), .tx_ready (utmi_tx_ready[0]),
    .rx_data (utmi_rx_data[0]), .rx_valid (utmi_rx_valid[0]), .rx_active (utmi_rx_active[0]),
    .rx_error (utmi_rx_error[0]), .line_state (utmi_line_state[0]), .op_mode (utmi_op_mode[0]),
    .xcvr_select (utmi_xcvr_select[0]), .term_select (utmi_term_select[0]), .suspend_m (utmi_suspend_m[0]),
    .in_reset (utmi_in_reset));
  usb_host #(.PORT(1)) host1 (
    .clk (utmi_clk), .tx_data (utmi_tx_data[1]), .tx_valid (utmi_tx_valid[1]), .tx_ready (utmi_tx_ready[1]),
    .rx_data (utmi_rx_data[1]), .rx_valid (utmi_rx_valid[1]), .rx_active (utmi_rx_active[1]),
    .rx_error (utmi_rx_error[1]), .line_state (utmi_line_state[1]), .op_mode (utmi_op_mode[1]),
    .xcvr_select (utmi_xcvr_select[1]), .term_select (utmi_term_select[1]), .suspend_m (utmi_suspend_m[1]),
    .in_reset (utmi_in_reset));
  usb_host #(.PORT(2)) host2 (
    .clk (utmi_clk), .tx_data (utmi_tx_data[2]), .tx_valid (utmi_tx_valid[2]), .tx_ready (utmi_tx_ready[2]),
    .rx_data (utmi_rx_data[2]), .rx_valid (utmi_rx_valid[2]), .rx_active (utmi_rx_active[2]),
    .rx_error (utmi_rx_error[2]), .line_state (utmi_line_state[2]), .op_mode (utmi_op_mode[2]),
    .xcvr_select (utmi_xcvr_select[2]), .term_select (utmi_term_select[2]), .suspend_m (utmi_suspend_m[2]),
    .in_reset (utmi_in_reset));
  usb_host #(.PORT(3)) host3 (
    .clk (utmi_clk), .tx_data (utmi_tx_data[3]), .tx_valid (utmi_tx_valid[3]), .tx_ready (utmi_tx_ready[3]),
    .rx_data (utmi_rx_data[3]), .rx_valid (utmi_rx_valid[3]), .rx_active (utmi_rx_active[3]),
    .rx_error (utmi_rx_error[3]), .line_state (utmi_line_state[3]), .op_mode (utmi_op_mode[3]),
    .xcvr_select (utmi_xcvr_select[3]), .term_select (utmi_term_select[3]), .suspend_m (utmi_suspend_m[3]),
    .in_reset (utmi_in_reset));

  far_end far_side (
    .tx_clk        (link_tx_clk),
    .tx_reset_n    (link_tx_rst_n),
    .pcs_tx_data   (pcs_tx_data),
    .pcs_tx_ctrl   (pcs_tx_ctrl),
    .rx_clk        (link_rx_clk),
    .pcs_rx_data   (pcs_rx_data),
    .pcs_rx_ctrl   (pcs_rx_ctrl),
    .pcs_rx_valid  (pcs_rx_valid),
    .pcs_rx_locked (pcs_rx_locked)
  );

  thru_port neighbour (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .in_data   (thru_in_data),
    .in_last   (thru_in_last),
    .in_valid  (thru_in_valid),
    .in_ready  (thru_in_ready),
    .out_data  (thru_out_data),
    .out_last  (thru_out_last),
    .out_valid (thru_out_valid),
    .out_ready (thru_out_ready)
  );

  ahb_master ahb (
    .clk       (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // host tasks by port number
  task automatic host_send_out(int port, logic [6:0] address, logic [3:0] endpoint, logic [7:0] payload[$],
                               bit setup, output bit accepted);
    case (port)
      0: host0.send_out(address, endpoint, payload, setup, 400, accepted);
      1: host1.send_out(address, endpoint, payload, setup, 400, accepted);
      2: host2.send_out(address, endpoint, payload, setup, 400, accepted);
      default: host3.send_out(address, endpoint, payload, setup, 400, accepted);
    endcase
  endtask

  task automatic host_receive_in(int port, logic [6:0] address, logic [3:0] endpoint, int tries, output bit got);
    logic [7:0] payload[$];
    case (port)
      0: host0.receive_in(address, endpoint, tries, got, payload);
      1: host1.receive_in(address, endpoint, tries, got, payload);
      2: host2.receive_in(address, endpoint, tries, got, payload);
      default: host3.receive_in(address, endpoint, tries, got, payload);
    endcase
  endtask

  function automatic void hosts_forget();
    host0.forget_contexts();
    host1.forget_contexts();
    host2.forget_contexts();
    host3.forget_contexts();
  endfunction

  function automatic void set_proxy_latency(int cycles);
    host0.proxy_latency = cycles;
    host1.proxy_latency = cycles;
    host2.proxy_latency = cycles;
    host3.proxy_latency = cycles;
  endfunction

  // far device: empties the slots that our OUT frames fill
  bit  far_consumes;
  real far_consume_ns;

  initial begin
    far_consumes   = 1;
    far_consume_ns = 300.0;
    forever begin
      #(far_consume_ns);
      if (far_consumes)
        for (int t = 0; t < 4; t++)
          for (int c = 0; c < 2; c++)
            if (far[t] != null)
              void'(far[t].free_slot(c));
    end
  end

  // watchdog
  real watchdog_ns;
  initial begin
    watchdog_ns = 400_000.0;
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  // helpers

  logic [15:0] replay_timeout;

  function automatic void make_payload(int count, int seed_value, ref logic [7:0] bytes[$]);
    bytes.delete();
    for (int i = 0; i < count; i++)
      bytes.push_back(8'($urandom()));
  endfunction

  function automatic link_frame in_frame(int tunnel, logic [6:0] address, logic [3:0] endpoint, int count);
    logic [7:0]  bytes[$];
    logic [31:0] words[$];
    link_frame   f;
    make_payload(count, 0, bytes);
    pack_words(bytes, words);
    f = make_frame(FRAME_DATA, FAR_HOP, 2'(tunnel), endpoint == 0,
                   usb_header(address, endpoint, 1'b1, 1'b0, KIND_IN, count), words);
    return f;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // release every reset, program the registers, and wait for each tunnel to come up
  task automatic bring_up(logic [15:0] timeout_cycles);
    replay_timeout = timeout_cycles;
    for (int t = 0; t < 4; t++)
      far[t] = new(t, FAR_HOP, real'(timeout_cycles) * core_period, real'(timeout_cycles) * core_period);

    #150;
    @(posedge hclk);
    hreset_n <= 1'b1;
    ahb.write(REG_REPLAY_TIMEOUT, {16'h0, timeout_cycles});

    @(posedge utmi_clk);
    utmi_rst_n <= 1'b1;
    @(posedge link_tx_clk);
    link_tx_rst_n <= 1'b1;
    @(posedge link_rx_clk);
    link_rx_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    #200;
    pcs_rx_locked_set(1);
    wait_tunnels_up(real'(timeout_cycles) * core_period * 3.0 + 20_000.0);
  endtask

  function automatic void pcs_rx_locked_set(bit value);
    far_side.pcs_rx_locked = value;
  endfunction

  task automatic wait_tunnels_up(real limit_ns);
    real start;
    bit  all_up;
    start = $realtime;
    forever begin
      all_up = 1;
      for (int t = 0; t < 4; t++)
        if (far[t].resyncs_received == 0 || far[t].controls_received == 0 || far[t].hold)
          all_up = 0;
      if (all_up)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("tunnels not up %0.0f ns after reset", limit_ns));
        return;
      end
      #200;
    end
    note("all four tunnels up");
  endtask

  // scenarios

  task automatic port_traffic(int port, int rounds, int bytes);
    logic [7:0] payload[$];
    bit         accepted;
    bit         got;
    logic [6:0] address;
    address = 7'(10 + port);
    for (int k = 0; k < rounds; k++) begin
      make_payload(bytes, k, payload);
      host_send_out(port, address, 4'(1 + k % 2), payload, 0, accepted);
      if (failed) return;
      host_receive_in(port, address, 4'd3, 2000, got);
      if (failed) return;
      if (!got) begin
        fail($sformatf("port %0d IN data not delivered", port));
        return;
      end
    end
  endtask

  task automatic test_workload();
    real start;
    real stop;
    int  rounds;
    rounds = 3;
    bring_up(16'd1024);
    set_proxy_latency(-1);
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < rounds; k++)
        far[t].queue_in(in_frame(t, 7'(10 + t), 4'd3, 512));
    for (int k = 0; k < 12; k++) begin
      neighbour.send(neighbour.make_through(128, 4'd2, k));
      far_side.thru_inject.push_back(neighbour.make_through(128, 4'd3, 100 + k));
      far_side.thru_inject_corrupt.push_back(0);
      far_side.thru_inject_truncate.push_back(0);
    end
    start = $realtime;
    $display("FIGURE load_from_ns %0d", int'(start));
    fork
      port_traffic(0, rounds, 512);
      port_traffic(1, rounds, 512);
      port_traffic(2, rounds, 512);
      port_traffic(3, rounds, 512);
    join
    wait_quiet(20_000.0);
    stop = $realtime;
    $display("FIGURE load_to_ns %0d", int'(stop));
    if (failed) return;
    for (int p = 0; p < 4; p++)
      if (out_delivered_count[p] != rounds || in_delivered_count[p] != rounds)
        fail($sformatf("port %0d moved %0d OUT and %0d IN packets, expected %0d each", p,
                       out_delivered_count[p], in_delivered_count[p], rounds));
    if (far_side.frame_cycles_max == 0)
      fail("no 512-byte frame seen on pcs_tx");
    $display("FIGURE frame_cycles %0d", far_side.frame_cycles_max);
  endtask

  // wait until the through traffic has crossed and the far end holds nothing unacknowledged
  task automatic wait_quiet(real limit_ns);
    real start;
    start = $realtime;
    forever begin
      bit quiet;
      quiet = neighbour.idle() && thru_to_east.size() == 0 && thru_to_west.size() == 0
              && far_side.thru_inject.size() == 0;
      for (int p = 0; p < 4; p++)
        if (out_unacked[p].size() != 0 || far[p].in_backlog() != 0)
          quiet = 0;
      if (quiet)
        return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("traffic still open %0.0f ns after the last transfer", limit_ns));
        return;
      end
      #500;
    end
  endtask

  task automatic test_idle();
    int frames_before[4][5];
    real window;
    bring_up(16'd1024);
    #20_000;
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 5; k++)
        frames_before[t][k] = far_side.frames_seen[t][k];
    window = 30_000.0;
    $display("FIGURE idle_from_ns %0d", int'($realtime));
    #(window);
    $display("FIGURE idle_to_ns %0d", int'($realtime));
    for (int t = 0; t < 4; t++) begin
      int data_frames;
      int controls;
      data_frames = far_side.frames_seen[t][FRAME_DATA] - frames_before[t][FRAME_DATA];
      controls    = far_side.frames_seen[t][FRAME_CONTROL] - frames_before[t][FRAME_CONTROL];
      if (data_frames != 0 || far_side.frames_seen[t][FRAME_RESYNC] != frames_before[t][FRAME_RESYNC])
        fail($sformatf("tunnel %0d sent DATA or RESYNC frames while idle", t));
      if (real'(controls) > window / (real'(replay_timeout) * core_period) + 1.0)
        fail($sformatf("tunnel %0d sent %0d CONTROL frames in %0.0f ns of idle", t, controls, window));
    end
    if (thru_out_valid)
      fail("thru_out_valid while idle");
  endtask

  initial begin
    failed = 0;
    relaxed_until_ns = 0;
    tunnel_reset_until_ns = 0;
    wait (seeded);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period));

    case (test_name)
      "workload": test_workload();
      "idle":     test_idle();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
