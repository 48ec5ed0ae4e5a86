`timescale 1ns/1ps

module istres_utr_tb;

  import istres_pkg::*;
  import istres_reference::*;
  import istres_bench::*;

  // register map
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CTRL             = 12'h004;
  localparam logic [11:0] REG_REPLAY_TIMEOUT   = 12'h008;
  localparam logic [11:0] REG_DRR_QUANTUM      = 12'h00C;
  localparam logic [11:0] REG_STATUS           = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS       = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE       = 12'h018;
  localparam logic [11:0] REG_TX_FRAMES        = 12'h01C;
  localparam logic [11:0] REG_RX_FRAMES        = 12'h020;
  localparam logic [11:0] REG_CRC_ERRORS       = 12'h024;
  localparam logic [11:0] REG_REPLAYS          = 12'h028;
  localparam logic [11:0] REG_THRU_TRUNCATED   = 12'h02C;
  localparam logic [11:0] REG_CONTEXT_OVERFLOW = 12'h030;
  localparam logic [11:0] REG_SLOT_AGE         = 12'h034;
  localparam logic [31:0] ID_VALUE             = 32'h4955_5452;

  localparam logic [3:0] FAR_HOP = 4'd0;

  // endpoint contexts per proxy as the block is built, since the bench cannot read its parameter
  localparam int EP_CONTEXTS = 8;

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

  // core_stop holds core_clk low
  bit core_stop;

  initial begin
    core_clk  = 0;
    core_stop = 0;
    wait (seeded);
    #($urandom_range(8000) / 1000.0);
    forever begin
      #(core_low) core_clk = !core_stop;
      #(core_high) core_clk = 0;
    end
  end

  // link_tx_stop holds link_tx_clk low
  bit link_tx_stop;

  initial begin
    link_tx_clk  = 0;
    link_tx_stop = 0;
    wait (seeded);
    #($urandom_range(9000) / 1000.0);
    forever begin
      #5.000 link_tx_clk = !link_tx_stop;
      #5.000 link_tx_clk = 0;
    end
  end

  // recovered clock 300 ppm slow against link_tx_clk, held low by link_rx_stop
  bit link_rx_stop;

  initial begin
    link_rx_clk  = 0;
    link_rx_stop = 0;
    wait (seeded);
    #($urandom_range(9000) / 1000.0);
    forever begin
      #5.001 link_rx_clk = !link_rx_stop;
      #5.002 link_rx_clk = 0;
    end
  end

  // utmi_stop holds utmi_clk low, as a PHY that stops its clock would
  bit utmi_stop;

  initial begin
    utmi_clk  = 0;
    utmi_stop = 0;
    wait (seeded);
    #($urandom_range(16000) / 1000.0);
    forever begin
      #8.333 utmi_clk = !utmi_stop;
      #8.333 utmi_clk = 0;
    end
  end

  // hclk_stop holds hclk low
  bit hclk_stop;

  initial begin
    hclk      = 0;
    hclk_stop = 0;
    wait (seeded);
    #($urandom_range(19000) / 1000.0);
    forever begin
      #10.000 hclk = !hclk_stop;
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

  usb_host #(.PORT(0), .EP_CONTEXTS(EP_CONTEXTS)) host0 (
    .clk (utmi_clk), .tx_data (utmi_tx_data[0]), .tx_valid (utmi_tx_valid[0]), .tx_ready (utmi_tx_ready[0]),
    .rx_data (utmi_rx_data[0]), .rx_valid (utmi_rx_valid[0]), .rx_active (utmi_rx_active[0]),
    .rx_error (utmi_rx_error[0]), .line_state (utmi_line_state[0]), .op_mode (utmi_op_mode[0]),
    .xcvr_select (utmi_xcvr_select[0]), .term_select (utmi_term_select[0]), .suspend_m (utmi_suspend_m[0]),
    .in_reset (utmi_in_reset));
  usb_host #(.PORT(1), .EP_CONTEXTS(EP_CONTEXTS)) host1 (
    .clk (utmi_clk), .tx_data (utmi_tx_data[1]), .tx_valid (utmi_tx_valid[1]), .tx_ready (utmi_tx_ready[1]),
    .rx_data (utmi_rx_data[1]), .rx_valid (utmi_rx_valid[1]), .rx_active (utmi_rx_active[1]),
    .rx_error (utmi_rx_error[1]), .line_state (utmi_line_state[1]), .op_mode (utmi_op_mode[1]),
    .xcvr_select (utmi_xcvr_select[1]), .term_select (utmi_term_select[1]), .suspend_m (utmi_suspend_m[1]),
    .in_reset (utmi_in_reset));
  usb_host #(.PORT(2), .EP_CONTEXTS(EP_CONTEXTS)) host2 (
    .clk (utmi_clk), .tx_data (utmi_tx_data[2]), .tx_valid (utmi_tx_valid[2]), .tx_ready (utmi_tx_ready[2]),
    .rx_data (utmi_rx_data[2]), .rx_valid (utmi_rx_valid[2]), .rx_active (utmi_rx_active[2]),
    .rx_error (utmi_rx_error[2]), .line_state (utmi_line_state[2]), .op_mode (utmi_op_mode[2]),
    .xcvr_select (utmi_xcvr_select[2]), .term_select (utmi_term_select[2]), .suspend_m (utmi_suspend_m[2]),
    .in_reset (utmi_in_reset));
  usb_host #(.PORT(3), .EP_CONTEXTS(EP_CONTEXTS)) host3 (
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
            if (far[t] != null && far_consume_enable[t] && !far_hold[t][c])
              void'(far[t].free_slot(c));
    end
  end

  // watchdog
  real watchdog_ns;
  initial begin
    watchdog_ns = 2_500_000.0;
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  // helpers

  logic [15:0] replay_timeout;
  real         timeout_ns;
  real         thru_loss_until_ns;

  function automatic void make_payload(int count, ref logic [7:0] bytes[$]);
    bytes.delete();
    for (int i = 0; i < count; i++)
      bytes.push_back(8'($urandom()));
  endfunction

  function automatic link_frame in_frame_bytes(int tunnel, logic [6:0] address, logic [3:0] endpoint,
                                               logic [7:0] bytes[$]);
    logic [31:0] words[$];
    link_frame   f;
    pack_words(bytes, words);
    f = make_frame(FRAME_DATA, FAR_HOP, 2'(tunnel), endpoint == 0,
                   usb_header(address, endpoint, 1'b1, 1'b0, KIND_IN, bytes.size()), words);
    return f;
  endfunction

  function automatic link_frame in_frame(int tunnel, logic [6:0] address, logic [3:0] endpoint, int count);
    logic [7:0] bytes[$];
    make_payload(count, bytes);
    return in_frame_bytes(tunnel, address, endpoint, bytes);
  endfunction

  function automatic void queue_in(int tunnel, logic [6:0] address, logic [3:0] endpoint, int count);
    link_frame f;
    f = in_frame(tunnel, address, endpoint, count);
    far[tunnel].queue_in(f);
  endfunction

  function automatic void queue_west(int payload_words, logic [3:0] hop, bit corrupt, bit truncate);
    link_frame f;
    f = neighbour.make_through(payload_words, hop, 1000 + far_side.thru_sent + far_side.thru_inject.size());
    far_side.thru_inject.push_back(f);
    far_side.thru_inject_corrupt.push_back(corrupt);
    far_side.thru_inject_truncate.push_back(truncate);
  endfunction

  function automatic void queue_east(int payload_words, bit corrupt);
    link_frame f;
    f = neighbour.make_through(payload_words, 4'd2, neighbour.frames_taken + neighbour.queue.size());
    if (corrupt)
      f.crc = f.crc ^ 32'h0001_0000;
    neighbour.send(f);
  endfunction

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    ahb.read(address, value);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] seen;
    ahb.read(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, seen, value));
  endtask

  function automatic void pcs_rx_locked_set(bit value);
    far_side.pcs_rx_locked = value;
  endfunction

  // IN frames that the far end threw away at a resynchronization
  initial begin
    forever begin
      #500;
      for (int t = 0; t < 4; t++)
        if (far[t] != null)
          while (far[t].discarded.size() > 0) begin
            link_frame f;
            f = far[t].discarded.pop_front();
            in_discarded(t, f);
          end
    end
  end

  // the bench's view of REPLAY_TIMEOUT after a write
  function automatic void set_timeout(logic [15:0] cycles);
    replay_timeout = cycles;
    timeout_ns = real'(replay_timeout + 1) * core_period;
    for (int t = 0; t < 4; t++) begin
      far[t].timeout_ns     = timeout_ns;
      far[t].our_timeout_ns = timeout_ns;
    end
  endfunction

  // release every reset, program the timeout, and wait for each tunnel to come up
  task automatic bring_up(logic [15:0] timeout_cycles, bit lock = 1);
    logic [31:0] value;
    #150;
    @(posedge hclk);
    #0.1;
    hreset_n = 1'b1;
    ahb.write(REG_REPLAY_TIMEOUT, {16'h0, timeout_cycles});
    ahb.read(REG_REPLAY_TIMEOUT, value);
    if (value[15:0] != timeout_cycles)
      note($sformatf("REPLAY_TIMEOUT reads %08x after writing %04x, the bench runs with the value read", value,
                     timeout_cycles));
    replay_timeout = value[15:0];
    timeout_ns = real'(replay_timeout + 1) * core_period;
    for (int t = 0; t < 4; t++) begin
      far[t] = new(t, FAR_HOP, timeout_ns, timeout_ns);
      credit_restart(t, $realtime);
    end

    @(posedge utmi_clk);
    utmi_rst_n <= 1'b1;
    @(posedge link_tx_clk);
    link_tx_rst_n <= 1'b1;
    @(posedge link_rx_clk);
    link_rx_rst_n <= 1'b1;
    #($urandom_range(20));
    core_rst_n <= 1'b1;
    if (!lock)
      return;
    #200;
    pcs_rx_locked_set(1);
    wait_tunnels_up(0);
  endtask

  // bound from a link-up to our probe, and from a NAK of the far end to our answer
  localparam real LINK_PROBE_BOUND_NS = 10_000.0;
  localparam real NAK_ANSWER_BOUND_NS = 10_000.0;

  // The line breaks: the far end's words stop, and the lock falls 100 ns later. With
  // both_ways the far end also loses whatever our block sends until the link is back.
  task automatic link_down(bit both_ways, real lock_delay_ns = 100.0);
    far_side.link_cut(both_ways);
    for (int t = 0; t < 4; t++)
      far[t].answer_due_ns = -1.0;
    #(lock_delay_ns);
    pcs_rx_locked_set(0);
  endtask

  // Nothing restarts at a link-up. Each end that is up probes, so both relearn the counts.
  task automatic link_back(int new_rotation);
    far_side.rotation = new_rotation;
    far_side.link_restore();
    pcs_rx_locked_set(1);
    for (int t = 0; t < 4; t++)
      far[t].link_returned($realtime);
  endtask

  task automatic relock(int down_ns, int new_rotation, bit both_ways = 1);
    link_down(both_ways);
    #(down_ns);
    link_back(new_rotation);
    wait_link_probes();
  endtask

  task automatic wait_link_probes();
    real start;
    bit  due;
    start = $realtime;
    forever begin
      due = 0;
      for (int t = 0; t < 4; t++)
        if (far[t].link_probe_due)
          due = 1;
      if (!due || failed)
        break;
      #100;
    end
    note($sformatf("link-up probes in after %0.0f ns", $realtime - start));
  endtask

  // our probe after each link-up, and our answer to each NAK, within their bounds
  initial begin
    #1;
    forever begin
      #200;
      for (int t = 0; t < 4; t++) begin
        if (far[t] == null)
          continue;
        if (far[t].link_probe_due && $realtime - far[t].link_up_ns > LINK_PROBE_BOUND_NS)
          fail($sformatf("tunnel %0d sent no probe within %0.0f ns of the link-up", t, LINK_PROBE_BOUND_NS));
        if (far_side.drop_ours[t] > 0 || far_side.tx_relaxed() || far_side.cut_rx
            || $realtime < far_side.rx_relaxed_until_ns)
          far[t].answer_due_ns = -1.0;
        if (far[t].answer_due_ns >= 0.0 && $realtime - far[t].answer_due_ns > NAK_ANSWER_BOUND_NS)
          fail($sformatf("tunnel %0d did not answer the far end's NAK within %0.0f ns", t, NAK_ANSWER_BOUND_NS));
      end
    end
  end

  // A core reset or an ENABLE rise on our side: every tunnel restarts, and whatever was
  // pending in it may be lost.
  function automatic void our_tunnels_restart(real now);
    for (int t = 0; t < 4; t++) begin
      far[t].our_restart();
      tunnel_flushed(t, now);
    end
  endfunction

  // ENABLE low for a while and back: both ends resynchronize
  task automatic enable_cycle(real low_ns);
    int resyncs_before;
    resyncs_before = resyncs_min();
    ahb.write(REG_CTRL, 32'h0000_0000);
    #(low_ns);
    relaxed_until_ns = $realtime + 3.0 * timeout_ns + 30_000.0;
    ahb.write(REG_CTRL, 32'h0000_0001);
    our_tunnels_restart($realtime);
    for (int t = 0; t < 4; t++) begin
      far[t].start_resync($realtime);
      far[t].expect_resync = 1;
    end
    wait_tunnels_up(resyncs_before);
  endtask

  // far end up again with its hold released, after its own restart
  task automatic wait_far_up(real limit_ns);
    real start;
    bit  all_up;
    start = $realtime;
    forever begin
      all_up = 1;
      for (int t = 0; t < 4; t++)
        if (!far[t].up || far[t].resyncing || far[t].hold)
          all_up = 0;
      if (all_up || failed)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("far tunnels not up %0.0f ns after their restart", $realtime - start));
        return;
      end
      #200;
    end
  endtask

  // every tunnel sent a RESYNC (at least count in all) and is UP with the hold released
  task automatic wait_tunnels_up(int count);
    real start;
    bit  all_up;
    start = $realtime;
    forever begin
      all_up = 1;
      for (int t = 0; t < 4; t++)
        if (far[t].resyncs_received <= count || far[t].controls_received == 0 || far[t].hold || far[t].resyncing)
          all_up = 0;
      if (all_up)
        break;
      if ($realtime - start > 3.0 * timeout_ns + 20_000.0) begin
        fail($sformatf("tunnels not up %0.0f ns after a reset or relock", $realtime - start));
        return;
      end
      #200;
    end
    note("all four tunnels up");
  endtask

  function automatic int resyncs_min();
    int m;
    m = far[0].resyncs_received;
    for (int t = 1; t < 4; t++)
      if (far[t].resyncs_received < m)
        m = far[t].resyncs_received;
    return m;
  endfunction

  // until the through traffic has crossed and nothing is unacknowledged
  task automatic wait_port_quiet(int port, real limit_ns);
    real start;
    start = $realtime;
    while ((out_unacked[port].size() != 0 || out_required(port) != 0) && !failed) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("port %0d OUT traffic still open %0.0f ns after the last transfer", port, limit_ns));
        return;
      end
      #500;
    end
  endtask

  task automatic wait_quiet(real limit_ns);
    real start;
    start = $realtime;
    forever begin
      bit quiet;
      quiet = neighbour.idle() && thru_to_east.size() == 0 && thru_west_due() == 0
              && far_side.thru_inject.size() == 0;
      for (int p = 0; p < 4; p++)
        if (out_unacked[p].size() != 0 || out_required(p) != 0 || far[p].in_backlog() != 0)
          quiet = 0;
      if (quiet)
        return;
      if ($realtime - start > limit_ns) begin
        string open_items;
        open_items = "";
        for (int p = 0; p < 4; p++)
          open_items = {open_items, $sformatf(" port %0d: %0d expected, %0d unacknowledged, %0d IN at the far end (%0d/%0d waiting, %0d in the ring, %0d sent, credits %0d/%0d used %0d/%0d);",
                                              p, out_expected[p].size(), out_unacked[p].size(), far[p].in_backlog(),
                                              far[p].todo[0].size(), far[p].todo[1].size(), far[p].ring.size(), far[p].sent,
                                              far[p].peer_credit[0], far[p].peer_credit[1], far[p].used[0], far[p].used[1])};
        fail($sformatf("traffic still open %0.0f ns after the last transfer:%s through %0d east %0d west",
                       limit_ns, open_items, thru_to_east.size(), thru_to_west.size()));
        return;
      end
      #500;
    end
  endtask

  // host side traffic

  task automatic run_job(int port, host_job job);
    if (job.kind == JOB_OUT)
      out_jobs[port].push_back(job);
    else
      in_jobs[port].push_back(job);
    while (!job.done)
      #20;
  endtask

  task automatic host_send_out(int port, logic [6:0] address, logic [3:0] endpoint, logic [7:0] payload[$],
                               bit setup, output bit accepted, input int tries = 400);
    host_job job;
    job = new();
    job.kind     = JOB_OUT;
    job.address  = address;
    job.endpoint = endpoint;
    job.payload  = payload;
    job.setup    = setup;
    job.tries    = tries;
    run_job(port, job);
    accepted = job.result;
  endtask

  task automatic host_receive_in(int port, logic [6:0] address, logic [3:0] endpoint, int tries, output bit got,
                                 input bit acknowledge = 1);
    host_job job;
    job = new();
    job.kind        = JOB_IN;
    job.address     = address;
    job.endpoint    = endpoint;
    job.tries       = tries;
    job.acknowledge = acknowledge;
    run_job(port, job);
    got = job.result;
  endtask

  task automatic host_in_token(int port, logic [6:0] address, logic [3:0] endpoint, output int answer);
    host_job job;
    job = new();
    job.kind     = JOB_IN_ONCE;
    job.address  = address;
    job.endpoint = endpoint;
    run_job(port, job);
    answer = job.answer;
  endtask

  // workers
  initial forever begin
    host_job job;
    while (out_jobs[0].size() == 0) #20;
    job = out_jobs[0].pop_front();
    host0.send_out(job.address, job.endpoint, job.payload, job.setup, job.tries, job.result);
    job.done = 1;
  end
  initial forever begin
    host_job job;
    while (out_jobs[1].size() == 0) #20;
    job = out_jobs[1].pop_front();
    host1.send_out(job.address, job.endpoint, job.payload, job.setup, job.tries, job.result);
    job.done = 1;
  end
  initial forever begin
    host_job job;
    while (out_jobs[2].size() == 0) #20;
    job = out_jobs[2].pop_front();
    host2.send_out(job.address, job.endpoint, job.payload, job.setup, job.tries, job.result);
    job.done = 1;
  end
  initial forever begin
    host_job job;
    while (out_jobs[3].size() == 0) #20;
    job = out_jobs[3].pop_front();
    host3.send_out(job.address, job.endpoint, job.payload, job.setup, job.tries, job.result);
    job.done = 1;
  end

  initial forever begin
    host_job    job;
    bit         toggle;
    logic [7:0] payload[$];
    while (in_jobs[0].size() == 0) #20;
    job = in_jobs[0].pop_front();
    if (job.kind == JOB_IN)
      host0.receive_in(job.address, job.endpoint, job.tries, job.result, payload, job.acknowledge);
    else
      host0.in_transaction(job.address, job.endpoint, 1, job.answer, toggle, payload);
    job.done = 1;
  end
  initial forever begin
    host_job    job;
    bit         toggle;
    logic [7:0] payload[$];
    while (in_jobs[1].size() == 0) #20;
    job = in_jobs[1].pop_front();
    if (job.kind == JOB_IN)
      host1.receive_in(job.address, job.endpoint, job.tries, job.result, payload, job.acknowledge);
    else
      host1.in_transaction(job.address, job.endpoint, 1, job.answer, toggle, payload);
    job.done = 1;
  end
  initial forever begin
    host_job    job;
    bit         toggle;
    logic [7:0] payload[$];
    while (in_jobs[2].size() == 0) #20;
    job = in_jobs[2].pop_front();
    if (job.kind == JOB_IN)
      host2.receive_in(job.address, job.endpoint, job.tries, job.result, payload, job.acknowledge);
    else
      host2.in_transaction(job.address, job.endpoint, 1, job.answer, toggle, payload);
    job.done = 1;
  end
  initial forever begin
    host_job    job;
    bit         toggle;
    logic [7:0] payload[$];
    while (in_jobs[3].size() == 0) #20;
    job = in_jobs[3].pop_front();
    if (job.kind == JOB_IN)
      host3.receive_in(job.address, job.endpoint, job.tries, job.result, payload, job.acknowledge);
    else
      host3.in_transaction(job.address, job.endpoint, 1, job.answer, toggle, payload);
    job.done = 1;
  end

  function automatic void hosts_forget();
    host0.forget_contexts();
    host1.forget_contexts();
    host2.forget_contexts();
    host3.forget_contexts();
  endfunction

  task automatic out_packets(int port, logic [6:0] address, int count, int bytes, int endpoints = 2);
    logic [7:0] payload[$];
    bit         accepted;
    for (int k = 0; k < count && !failed; k++) begin
      make_payload(bytes, payload);
      host_send_out(port, address, 4'(1 + k % endpoints), payload, 0, accepted);
    end
  endtask

  task automatic in_packets(int port, logic [6:0] address, logic [3:0] endpoint, int count, int tries = 3000);
    bit got;
    for (int k = 0; k < count && !failed; k++) begin
      host_receive_in(port, address, endpoint, tries, got);
      if (!got && !failed) begin
        fail($sformatf("port %0d IN packet %0d of %0d from endpoint %0d never arrived", port, k + 1, count,
                       endpoint));
        return;
      end
    end
  endtask

  // Background traffic for the reset runs: each port sends OUT packets and reads IN data,
  // and the far end keeps IN data queued. Losses are allowed only in the relaxed windows.
  bit traffic_on;

  task automatic port_background(int port);
    logic [7:0] payload[$];
    bit         accepted;
    bit         got;
    int         k;
    k = 0;
    while (traffic_on && !failed) begin
      make_payload(8 + $urandom_range(120), payload);
      host_send_out(port, 7'(20 + port), 4'(1 + k % 2), payload, 0, accepted);
      host_receive_in(port, 7'(20 + port), 4'd3, 40, got);
      k++;
    end
  endtask

  task automatic far_background();
    while (traffic_on && !failed) begin
      for (int t = 0; t < 4; t++)
        if (far[t].in_backlog() < 2 && in_waiting(t, 7'(20 + t), 4'd3) < 3)
          queue_in(t, 7'(20 + t), 4'd3, 4 + $urandom_range(200));
      #1000;
    end
  endtask

  task automatic drain_in(int port, logic [6:0] address, logic [3:0] endpoint);
    bit got;
    int spins;
    spins = 0;
    while (in_waiting(port, address, endpoint) > 0 && !failed) begin
      host_receive_in(port, address, endpoint, 200, got);
      if (!got) begin
        spins++;
        if (spins > 20 && !relaxed($realtime)) begin
          fail($sformatf("port %0d IN data for endpoint %0d stuck", port, endpoint));
          return;
        end
      end
    end
  endtask

  // the whole IN backlog read, including what may have been lost in a reset
  task automatic settle_traffic();
    for (int t = 0; t < 4; t++)
      while (far[t].in_backlog() > 0 || in_waiting(t, 7'(20 + t), 4'd3) > 0) begin
        bit got;
        if (failed)
          return;
        host_receive_in(t, 7'(20 + t), 4'd3, 200, got);
        if (!got && far[t].in_backlog() == 0) begin
          // data that a reset threw away leaves only entries that may drop
          int key;
          bit only_optional;
          key = endpoint_key(t, 7'(20 + t), 4'd3);
          only_optional = 1;
          foreach (in_expected[key][i])
            if (!in_expected[key][i].may_drop)
              only_optional = 0;
          if (only_optional)
            in_expected[key].delete();
          else if (!relaxed($realtime)) begin
            fail($sformatf("port %0d IN data lost outside a reset", t));
            return;
          end
        end
      end
  endtask

  // resets

  // Resets that overlap keep the longest relaxed window of any of them.
  function automatic void relax_until(real until_ns);
    if (until_ns > relaxed_until_ns)
      relaxed_until_ns = until_ns;
  endfunction

  // Assert a reset for length_ns and release it. hreset_n is released on an hclk edge as the
  // chip does; the others are released at any phase.
  task automatic pulse_reset(string which, real length_ns);
    real now;
    now = $realtime;
    case (which)
      "core": begin
        core_rst_n = 1'b0;
        far_side.tx_relaxed_until_ns = now + length_ns + 3_000.0;
        relax_until(now + length_ns + 3.0 * timeout_ns + 30_000.0);
        thru_loss_until_ns = now + length_ns + 5_000.0;
        for (int t = 0; t < 4; t++)
          far[t].loss_possible = 1;
        thru_to_west.delete();
        // A frame whose last words are already past the link_tx_clk reset synchronizer
        // still ends whole, so the far end expects the RESYNC only from 50 ns on.
        #(50.0);
        our_tunnels_restart($realtime);
        for (int t = 0; t < 4; t++)
          far[t].expect_resync = 1;
        #(length_ns - 50.0);
        core_rst_n = 1'b1;
      end
      "link_tx": begin
        link_tx_rst_n = 1'b0;
        far_side.tx_relaxed_until_ns = now + length_ns + 3_000.0;
        thru_loss_until_ns = now + length_ns + 3_000.0;
        for (int t = 0; t < 4; t++)
          far[t].loss_possible = 1;
        relax_until(now + length_ns + 2.0 * timeout_ns + 10_000.0);
        #(length_ns);
        link_tx_rst_n = 1'b1;
      end
      "link_rx": begin
        link_rx_rst_n = 1'b0;
        far_side.rx_relaxed_until_ns = now + length_ns + 3_000.0;
        relax_until(now + length_ns + 2.0 * timeout_ns + 10_000.0);
        thru_loss_until_ns = now + length_ns + 3_000.0;
        foreach (thru_to_west[i])
          thru_to_west[i].may_truncate = 1;
        for (int t = 0; t < 4; t++)
          far[t].gap_made = 1;
        #(length_ns);
        link_rx_rst_n = 1'b1;
      end
      "utmi": begin
        utmi_rst_n = 1'b0;
        relax_until(now + length_ns + 5_000.0);
        // the tunnels free every full slot and grant its credit again, also for a frame that
        // fills a slot while the reset lasts
        for (int t = 0; t < 4; t++) begin
          far[t].strict_credit = 0;
          in_flushed(t);
          credit_loose[t] = 1;
        end
        in_loss_until_ns = now + length_ns + 3_000.0;
        #(length_ns);
        utmi_rst_n = 1'b1;
        hosts_forget();
      end
      "hreset": begin
        hreset_n = 1'b0;
        #(length_ns);
        @(posedge hclk);
        #0.1;
        hreset_n = 1'b1;
      end
      default: fail($sformatf("no reset named %s", which));
    endcase
  endtask

  // through frames that a reset may have cut are skipped on the east side
  always @(posedge link_tx_clk)
    if ($realtime < thru_loss_until_ns)
      far_side.thru_loss_allowed = 1;
    else
      far_side.thru_loss_allowed = 0;

  // scenarios

  task automatic port_traffic(int port, int rounds, int bytes);
    logic [7:0] payload[$];
    bit         accepted;
    bit         got;
    logic [6:0] address;
    address = 7'(10 + port);
    for (int k = 0; k < rounds && !failed; k++) begin
      make_payload(bytes, payload);
      host_send_out(port, address, 4'(1 + k % 2), payload, 0, accepted);
      if (failed) return;
      host_receive_in(port, address, 4'd3, 2000, got);
      if (!got && !failed) begin
        fail($sformatf("port %0d IN data not delivered", port));
        return;
      end
    end
  endtask

  // PCS utilization while the through source keeps the mux backlogged
  int  busy_words;
  int  all_words;
  bit  measure_busy;

  always @(posedge link_tx_clk)
    if (measure_busy) begin
      all_words++;
      if (!(pcs_tx_ctrl == PCS_K_LANE0 && pcs_tx_data == PCS_IDLE))
        busy_words++;
    end

  // Longest run of core cycles with a word offered on thru_in and thru_in_ready low. The
  // interface bounds it by one tunnel frame and its wait for 18 free transmit words.
  localparam int THRU_IN_READY_LOW_BOUND = 159;

  bit  thru_in_measure;
  int  thru_in_wait;
  int  thru_in_wait_max;
  real thru_in_wait_max_ns;
  initial begin
    thru_in_measure     = 0;
    thru_in_wait        = 0;
    thru_in_wait_max    = 0;
    thru_in_wait_max_ns = 0.0;
  end

  always @(posedge core_clk)
    if (core_rst_n && thru_in_measure && thru_in_valid && !thru_in_ready) begin
      thru_in_wait++;
      if (thru_in_wait > thru_in_wait_max) begin
        thru_in_wait_max    = thru_in_wait;
        thru_in_wait_max_ns = $realtime;
      end
    end
    else
      thru_in_wait = 0;

  // The neighbour's side of the rule, checked while thru_out_rule is set: thru_out_ready low
  // for less than the 25 or so cycles that the receive FIFO covers, and never so slow on average
  // that it falls more than the FIFO's margin of 22 words behind a link that delivers 100/115
  // words per core cycle. The backlog below grows by that rate in each cycle with a word
  // offered, falls by each word taken, and empties whenever thru_out_valid is low.
  localparam int  THRU_OUT_READY_LOW_LIMIT = 24;
  localparam real THRU_OUT_BACKLOG_LIMIT   = 22.0;
  localparam real LINK_WORDS_PER_CYCLE     = 100.0 / 115.0;

  bit  thru_out_rule;
  int  thru_out_wait;
  int  thru_out_wait_max;
  real thru_out_backlog;
  real thru_out_backlog_max;
  initial begin
    thru_out_rule        = 0;
    thru_out_wait        = 0;
    thru_out_wait_max    = 0;
    thru_out_backlog     = 0.0;
    thru_out_backlog_max = 0.0;
  end

  always @(posedge core_clk)
    if (core_rst_n && thru_out_rule && thru_out_valid) begin
      thru_out_backlog += LINK_WORDS_PER_CYCLE;
      if (thru_out_ready) begin
        thru_out_backlog -= 1.0;
        thru_out_wait = 0;
      end
      else begin
        thru_out_wait++;
        if (thru_out_wait > thru_out_wait_max)
          thru_out_wait_max = thru_out_wait;
      end
      if (thru_out_backlog < 0.0)
        thru_out_backlog = 0.0;
      if (thru_out_backlog > thru_out_backlog_max)
        thru_out_backlog_max = thru_out_backlog;
    end
    else begin
      thru_out_wait    = 0;
      thru_out_backlog = 0.0;
    end

  function automatic void thru_out_rule_check();
    $display("FIGURE thru_out_ready_low_max %0d", thru_out_wait_max);
    note($sformatf("through: longest neighbour wait %0d cycles, largest backlog against the link %0.1f words",
                   thru_out_wait_max, thru_out_backlog_max));
    if (thru_out_wait_max > THRU_OUT_READY_LOW_LIMIT)
      fail($sformatf("the neighbour held thru_out_ready low for %0d cycles in a step that expects no cut, limit %0d",
                     thru_out_wait_max, THRU_OUT_READY_LOW_LIMIT));
    else if (thru_out_backlog_max > THRU_OUT_BACKLOG_LIMIT)
      fail($sformatf("the neighbour fell %0.1f words behind the link in a step that expects no cut, limit %0.0f",
                     thru_out_backlog_max, THRU_OUT_BACKLOG_LIMIT));
  endfunction

  // frames on pcs_tx as the far end saw them, and frames it sent to our tunnels
  function automatic int frames_seen_total();
    int count;
    count = far_side.thru_seen + far_side.bad_frames_seen;
    for (int t = 0; t < 4; t++)
      for (int k = 1; k < 5; k++)
        count += far_side.frames_seen[t][k];
    return count;
  endfunction

  function automatic int frames_sent_total();
    int count;
    count = 0;
    for (int t = 0; t < 4; t++)
      count += far_side.frames_sent[t];
    return count;
  endfunction

  // Tunnel frames on pcs_tx in the order they leave, with the idle words around them, for the
  // pacing, arbitration and hop steps. Through frames carry the bench's tag in H3 and are left out.
  class sent_frame;
    longint      start;
    logic [31:0] h0;
    logic [7:0]  seq;
    int          words;
    int          idle_before;
    int          idle_inside;
    bit          through;

    function logic [1:0] tunnel();
      return h0[23:22];
    endfunction
  endclass

  bit          tx_log_on;
  sent_frame   tx_log[$];
  sent_frame   tx_open;
  longint      tx_cycle;
  int          tx_idle_run;
  bit          tx_hop_check;
  logic [3:0]  tx_hop;
  int          tx_hop_frames[4][5];

  initial begin
    tx_log_on    = 0;
    tx_cycle     = 0;
    tx_idle_run  = 0;
    tx_hop_check = 0;
    tx_hop       = 4'd0;
  end

  function automatic void tx_hop_clear(logic [3:0] hop);
    tx_hop = hop;
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 5; k++)
        tx_hop_frames[t][k] = 0;
  endfunction

  function automatic void tx_frame_done(sent_frame f);
    if (f.through)
      return;
    if (tx_hop_check) begin
      if (f.h0[27:24] != tx_hop)
        fail($sformatf("pcs_tx: tunnel %0d frame of type %0d with hop %0d, FAR_HOP %0d", f.tunnel(), f.h0[31:28],
                       f.h0[27:24], tx_hop));
      else if (f.h0[31:28] >= 1 && f.h0[31:28] <= 4) begin
        int t;
        int kind;
        t    = int'(f.tunnel());
        kind = int'(f.h0[31:28]);
        tx_hop_frames[t][kind]++;
      end
    end
    if (tx_log_on)
      tx_log.push_back(f);
  endfunction

  always @(posedge link_tx_clk) begin
    tx_cycle++;
    if (!link_tx_rst_n) begin
      tx_open     = null;
      tx_idle_run = 0;
    end
    else if (pcs_tx_ctrl == PCS_K_LANE0 && pcs_tx_data == PCS_START) begin
      tx_open = new();
      tx_open.start       = tx_cycle;
      tx_open.idle_before = tx_idle_run;
      tx_idle_run = 0;
    end
    else if (pcs_tx_ctrl == PCS_K_LANE0 && pcs_tx_data == PCS_IDLE) begin
      if (tx_open != null)
        tx_open.idle_inside++;
      else
        tx_idle_run++;
    end
    else if (pcs_tx_ctrl == 4'b0000 && tx_open != null) begin
      tx_open.words++;
      if (tx_open.words == 1)
        tx_open.h0 = pcs_tx_data;
      else if (tx_open.words == 2)
        tx_open.seq = pcs_tx_data[31:24];
      else if (tx_open.words == 4)
        tx_open.through = pcs_tx_data[31:16] == THRU_TAG;
      if (tx_open.words == HEADER_WORDS + int'(tx_open.h0[7:0]) + 1) begin
        tx_frame_done(tx_open);
        tx_open = null;
      end
    end
  end

  // the frame of tunnel t with sequence base + n shows as 0a, 0b, ...
  function automatic string frame_name(sent_frame f, logic [7:0] base[4]);
    return $sformatf("%0d%c", f.tunnel(), 8'("a" + int'(8'(f.seq - base[f.tunnel()]))));
  endfunction

  task automatic test_workload();
    real start;
    real stop;
    int  rounds;
    int  tx_before;
    int  rx_before;
    rounds = 3;
    bring_up(16'd1024);

    // the frame counters start from a quiet link
    #(2.0 * timeout_ns);
    ahb.write(REG_TX_FRAMES, 0);
    ahb.write(REG_RX_FRAMES, 0);
    tx_before = frames_seen_total();
    rx_before = frames_sent_total();
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < rounds; k++)
        queue_in(t, 7'(10 + t), 4'd3, 512);
    for (int k = 0; k < 16; k++) begin
      queue_east(128, 0);
      queue_west(128, 4'd3, 0, 0);
    end
    start = $realtime;
    $display("FIGURE load_from_ns %0d", int'(start));
    busy_words      = 0;
    all_words       = 0;
    measure_busy    = 1;
    thru_in_measure = 1;
    fork
      port_traffic(0, rounds, 512);
      port_traffic(1, rounds, 512);
      port_traffic(2, rounds, 512);
      port_traffic(3, rounds, 512);
      begin
        while (!neighbour.idle() && !failed)
          @(posedge core_clk);
        measure_busy = 0;
      end
    join
    wait_quiet(20_000.0);
    thru_in_measure = 0;
    stop = $realtime;
    $display("FIGURE load_to_ns %0d", int'(stop));
    if (failed) return;
    for (int p = 0; p < 4; p++)
      if (out_delivered_count[p] != rounds || in_delivered_count[p] != rounds)
        fail($sformatf("port %0d moved %0d OUT and %0d IN packets, expected %0d each", p,
                       out_delivered_count[p], in_delivered_count[p], rounds));
    note($sformatf("pcs_tx busy in %0d of %0d words while the through source was backlogged", busy_words, all_words));
    if (real'(busy_words) < 0.95 * real'(all_words))
      fail($sformatf("pcs_tx carried frames in only %0d of %0d cycles with the mux backlogged", busy_words,
                     all_words));
    if (far_side.frame_cycles_max == 0)
      fail("no 512-byte frame seen on pcs_tx");
    $display("FIGURE frame_cycles %0d", far_side.frame_cycles_max);
    note($sformatf("thru_in_ready low for at most %0d core cycles with a word offered (test=through checks the bound)",
                   thru_in_wait_max));

    // every tunnel is idle after two timeouts, so the counts hold still
    #(2.0 * timeout_ns);
    begin
      logic [31:0] sent;
      logic [31:0] received;
      ahb.read(REG_TX_FRAMES, sent);
      ahb.read(REG_RX_FRAMES, received);
      note($sformatf("TX_FRAMES %0d, RX_FRAMES %0d", sent, received));
      if (int'(sent) != frames_seen_total() - tx_before)
        fail($sformatf("TX_FRAMES reads %0d, the far end saw %0d frames", sent, frames_seen_total() - tx_before));
      if (int'(received) != frames_sent_total() - rx_before)
        fail($sformatf("RX_FRAMES reads %0d, the far end sent %0d tunnel frames", received,
                       frames_sent_total() - rx_before));
    end
    if (!failed)
      workload_back_to_back();
    if (!failed)
      workload_deficit_visit();
    if (!failed)
      workload_back_to_back_rounds();
    if (!failed)
      workload_deficit_rounds();
  endtask

  // Replays that never end: the far end drops every frame to the given tunnels, so nothing is
  // acknowledged, and the bench's replay timeout follows the register. A tunnel may still send the
  // replay that it requested before the acknowledgment came back, and with four tunnels backlogged
  // that is up to four 134-word frames later, so the far end allows that much here.
  logic [15:0] timeout_saved;

  task automatic unacknowledged_start(bit tunnels[4], logic [15:0] timeout_cycles);
    timeout_saved = replay_timeout;
    ahb.write(REG_DRR_QUANTUM, 32'd134);
    ahb.write(REG_REPLAY_TIMEOUT, {16'h0, timeout_cycles});
    set_timeout(timeout_cycles);
    for (int t = 0; t < 4; t++)
      if (tunnels[t]) begin
        far_side.drop_theirs[t] = 1_000_000;
        far[t].ack_margin_ns    = 4.0 * 1350.0 + 2000.0;
      end
  endtask

  task automatic unacknowledged_end();
    bit  dropped[4];
    real quiet_ns;
    for (int t = 0; t < 4; t++) begin
      dropped[t] = far_side.drop_theirs[t] > 0;
      far_side.drop_theirs[t] = 0;
    end
    wait_quiet(40_000.0);
    quiet_ns = $realtime;
    #(2_000);
    ahb.write(REG_REPLAY_TIMEOUT, {16'h0, timeout_saved});
    #(400);
    set_timeout(timeout_saved);

    // The first acknowledgment may cut a replay round short, and the next new frame then follows
    // an older replay at the far end, which would take the step for a lost frame. It comes after
    // the last replay that the far end allows for.
    while ($realtime < quiet_ns + 4.0 * 1350.0 + 2000.0)
      #100;
    for (int t = 0; t < 4; t++)
      if (dropped[t])
        far[t].loss_possible = 1;
    for (int t = 0; t < 4; t++)
      far[t].ack_margin_ns = 4000.0;
  endtask

  task automatic wait_replays(int tunnel, int count, real limit_ns);
    int  seen_before;
    real start;
    seen_before = far[tunnel].duplicates_received;
    start       = $realtime;
    while (far[tunnel].duplicates_received < seen_before + count && !failed)
      if ($realtime - start > limit_ns) begin
        fail($sformatf("tunnel %0d replayed %0d frames in %0.0f ns with nothing acknowledged, expected %0d",
                       tunnel, far[tunnel].duplicates_received - seen_before, limit_ns, count));
        return;
      end
      else
        #200;
  endtask

  // Every tunnel holds one 134-word DATA frame that is never acknowledged, and a replay timeout of
  // 2 cycles keeps all four requesting. The frames must leave back to back at the link's pace, one
  // per 135 link cycles with the start word, and no idle word may come between or inside them.
  task automatic workload_back_to_back();
    bit         tunnels[4];
    logic [7:0] base[4];
    note("workload: four tunnels backlogged with replays");
    wait_quiet(20_000.0);
    tunnels = '{1, 1, 1, 1};
    unacknowledged_start(tunnels, 16'd2);
    fork
      out_packets(0, 7'd70, 1, 512, 1);
      out_packets(1, 7'd71, 1, 512, 1);
      out_packets(2, 7'd72, 1, 512, 1);
      out_packets(3, 7'd73, 1, 512, 1);
    join
    fork
      wait_replays(0, 1, 40_000.0);
      wait_replays(1, 1, 40_000.0);
      wait_replays(2, 1, 40_000.0);
      wait_replays(3, 1, 40_000.0);
    join
    for (int t = 0; t < 4; t++)
      base[t] = far[t].rx_expected - 8'd1;
    if (failed) return;

    tx_log.delete();
    tx_log_on = 1;
    while (tx_log.size() < 13 && !failed)
      @(posedge link_tx_clk);
    tx_log_on = 0;
    foreach (tx_log[i]) begin
      if (tx_log[i].h0[31:28] != FRAME_DATA || tx_log[i].h0[7:0] != 8'd128)
        fail($sformatf("pcs_tx: frame %s of type %0d with %0d payload words among the backlogged replays",
                       frame_name(tx_log[i], base), tx_log[i].h0[31:28], tx_log[i].h0[7:0]));
      else if (tx_log[i].idle_inside != 0)
        fail($sformatf("pcs_tx: %0d idle words inside frame %s", tx_log[i].idle_inside, frame_name(tx_log[i], base)));
      else if (i > 0 && (tx_log[i].idle_before != 0 || tx_log[i].start - tx_log[i - 1].start != 135))
        fail($sformatf("pcs_tx: %0d idle words between frames %s and %s, which start %0d link cycles apart, with all four tunnels backlogged",
                       tx_log[i].idle_before, frame_name(tx_log[i - 1], base), frame_name(tx_log[i], base),
                       tx_log[i].start - tx_log[i - 1].start));
      if (failed) return;
    end
    note($sformatf("workload: %0d frames back to back, one per %0.1f link cycles", tx_log.size(),
                   real'(tx_log[tx_log.size() - 1].start - tx_log[0].start) / real'(tx_log.size() - 1)));
    unacknowledged_end();
  endtask

  // Deficit round robin over replays. Tunnel 0 holds three DATA frames of 10 to 21 words and
  // tunnel 1 three of 134, and nothing is acknowledged. With DRR_QUANTUM 134 tunnel 0 has room
  // for all three in one visit, so whenever it sends its first or second frame the next frame on
  // pcs_tx must be its following one (0a 0b 0c, never 0a 1a 0b). The replay timeout of 600 cycles
  // lets each tunnel send all three before it goes back. A round of tunnel 0 between two frames
  // of one round of tunnel 1 (1a 0a 0b 0c 1b) shows that tunnel 1 was requesting meanwhile, and
  // the step needs two of those.
  task automatic workload_deficit_visit();
    bit         tunnels[4];
    logic [7:0] base[4];
    logic [7:0] payload[$];
    bit         accepted;
    int         accepted_before[2];
    int         rounds;
    int         contended;
    int         checked;
    real        start;
    string      order;
    note("workload: deficit round robin over replays");
    wait_quiet(20_000.0);
    tunnels = '{1, 1, 0, 0};
    unacknowledged_start(tunnels, 16'd600);
    for (int t = 0; t < 4; t++)
      base[t] = far[t].rx_expected;
    for (int t = 0; t < 2; t++)
      accepted_before[t] = far[t].data_accepted;
    fork
      for (int k = 0; k < 3 && !failed; k++) begin
        make_payload(13 + $urandom_range(47), payload);
        host_send_out(0, 7'd70, 4'(1 + k), payload, 0, accepted);
      end
      out_packets(1, 7'd71, 3, 512, 3);
    join
    start = $realtime;
    for (int t = 0; t < 2; t++)
      while (far[t].data_accepted < accepted_before[t] + 3 && !failed)
        if ($realtime - start > 40_000.0) begin
          fail($sformatf("tunnel %0d sent %0d of its three DATA frames", t, far[t].data_accepted - accepted_before[t]));
          return;
        end
        else
          #200;
    wait_replays(0, 3, 40_000.0);
    if (failed) return;

    tx_log.delete();
    tx_log_on = 1;
    rounds    = 0;
    contended = 0;
    checked   = 0;
    order     = "";
    start     = $realtime;
    while (contended < 2 && !failed) begin
      @(posedge link_tx_clk);
      if (tx_log.size() < checked + 5)
        continue;
      order = {order, " ", frame_name(tx_log[checked], base)};
      if (tx_log[checked].tunnel() == 0) begin
        int n;
        n = int'(8'(tx_log[checked].seq - base[0]));
        if (n < 2 && (tx_log[checked + 1].tunnel() != 0 || tx_log[checked + 1].seq != tx_log[checked].seq + 8'd1)) begin
          for (int i = checked + 1; i < tx_log.size(); i++)
            order = {order, " ", frame_name(tx_log[i], base)};
          fail($sformatf("pcs_tx: tunnel 0 sent its three short frames in more than one visit:%s", order));
          return;
        end
        if (n == 0 && checked > 0 && tx_log[checked - 1].tunnel() == 1 && tx_log[checked + 3].tunnel() == 1
            && tx_log[checked + 3].seq == tx_log[checked - 1].seq + 8'd1)
          contended++;
        if (n == 0)
          rounds++;
      end
      checked++;
      if ($realtime - start > 100_000.0) begin
        fail($sformatf("pcs_tx: tunnel 1 was requesting during only %0d of %0d rounds of tunnel 0 in %0.0f ns:%s",
                       contended, rounds, $realtime - start, order));
        return;
      end
    end
    tx_log_on = 0;
    note($sformatf("workload: order on pcs_tx%s", order));
    unacknowledged_end();
  endtask

  // three OUT packets of 509 to 512 bytes, a 134-word DATA frame each
  task automatic full_frame_packets(int port, logic [6:0] address);
    logic [7:0] payload[$];
    bit         accepted;
    for (int k = 0; k < 3 && !failed; k++) begin
      make_payload(509 + $urandom_range(3), payload);
      host_send_out(port, address, 4'(1 + k), payload, 0, accepted);
    end
  endtask

  // Replay rounds at a REPLAY_TIMEOUT of 1,800 cycles, which one hop allows. Each tunnel holds
  // three 134-word DATA frames that are never acknowledged and sends them again after every
  // timeout. A frame must follow the one before it with no idle word, 135 link cycles after its
  // start, whenever a tunnel had a frame ready as that one ended. A tunnel has its next frame
  // ready once it has sent one older than its newest, and its first one again a timeout after
  // its newest frame started. The timeout runs from the grant, which comes before the start
  // word, and we allow 50 link cycles more for the request to reach the mux. Gaps while every
  // tunnel waits for its timeout or for a packet from its port are allowed.
  task automatic workload_back_to_back_rounds();
    bit         tunnels[4];
    logic [7:0] base[4];
    int         sent[4];
    int         newest[4];
    int         latest[4];
    longint     latest_start[4];
    longint     timeout_cycles;
    int         paced;
    real        start;
    note("workload: replay rounds at REPLAY_TIMEOUT 1800");
    wait_quiet(20_000.0);
    tunnels = '{1, 1, 1, 1};
    unacknowledged_start(tunnels, 16'd1800);
    for (int t = 0; t < 4; t++) begin
      base[t]   = far[t].rx_expected;
      newest[t] = -1;
    end
    tx_log.delete();
    tx_log_on = 1;
    fork
      full_frame_packets(0, 7'd70);
      full_frame_packets(1, 7'd71);
      full_frame_packets(2, 7'd72);
      full_frame_packets(3, 7'd73);
    join

    // three frames new and six replayed from each tunnel
    start = $realtime;
    do begin
      #200;
      sent = '{0, 0, 0, 0};
      foreach (tx_log[i])
        sent[tx_log[i].tunnel()]++;
      if ($realtime - start > 150_000.0)
        fail($sformatf("pcs_tx: tunnels sent %0d, %0d, %0d and %0d DATA frames in %0.0f ns, expected 9 each", sent[0],
                       sent[1], sent[2], sent[3], $realtime - start));
    end while (!failed && (sent[0] < 9 || sent[1] < 9 || sent[2] < 9 || sent[3] < 9));
    tx_log_on = 0;
    if (failed) return;

    timeout_cycles = longint'($ceil(1801.0 * core_period / 10.0)) + 50;
    paced          = 0;
    foreach (tx_log[i]) begin
      int t;
      if (tx_log[i].h0[31:28] != FRAME_DATA || tx_log[i].h0[7:0] != 8'd128)
        fail($sformatf("pcs_tx: frame %s of type %0d with %0d payload words among the replay rounds",
                       frame_name(tx_log[i], base), tx_log[i].h0[31:28], tx_log[i].h0[7:0]));
      else if (tx_log[i].idle_inside != 0)
        fail($sformatf("pcs_tx: %0d idle words inside frame %s", tx_log[i].idle_inside, frame_name(tx_log[i], base)));
      else if (i > 0) begin
        bit ready;
        ready = 0;
        for (int u = 0; u < 4; u++)
          if (newest[u] >= 0 && (latest[u] < newest[u]
                                 || tx_log[i - 1].start + tx_log[i - 1].words >= latest_start[u] + timeout_cycles))
            ready = 1;
        if (ready) begin
          paced++;
          if (tx_log[i].idle_before != 0 || tx_log[i].start - tx_log[i - 1].start != 135)
            fail($sformatf("pcs_tx: %0d idle words between frames %s and %s, which start %0d link cycles apart, with a frame ready (frame %0d of %0d in the replay rounds)",
                           tx_log[i].idle_before, frame_name(tx_log[i - 1], base), frame_name(tx_log[i], base),
                           tx_log[i].start - tx_log[i - 1].start, i, tx_log.size()));
        end
      end
      if (failed) return;
      t               = int'(tx_log[i].tunnel());
      latest[t]       = int'(8'(tx_log[i].seq - base[t]));
      latest_start[t] = tx_log[i].start;
      if (latest[t] > newest[t])
        newest[t] = latest[t];
    end
    if (paced < 16)
      fail($sformatf("pcs_tx: only %0d of %0d frames had a frame ready before them, expected at least 16", paced,
                     tx_log.size()));
    else
      note($sformatf("workload: %0d frames in replay rounds, %0d of them sent with a frame ready, each 135 link cycles after the one before",
                     tx_log.size(), paced));
    unacknowledged_end();
  endtask

  // Deficit round robin at a REPLAY_TIMEOUT of 1,800 cycles, with the frames of
  // workload_deficit_visit. The two tunnels' rounds now drift past each other and meet only about
  // once in nine rounds, so tunnel 0's last packet goes just after tunnel 1's, which puts its first
  // replay round between 1b and 1c. A replayed frame 0a or 0b must be followed by tunnel 0's next
  // frame, and the step ends after the first round in which tunnel 1 had a replay pending at that
  // point. Should the first round miss, 200 us covers a full cycle of the drift.
  task automatic workload_deficit_rounds();
    bit         tunnels[4];
    logic [7:0] base[4];
    logic [7:0] payload[$];
    bit         accepted;
    int         accepted_before[2];
    int         newest[2];
    int         latest[2];
    int         rounds;
    int         contended;
    int         checked;
    real        start;
    string      order;
    note("workload: deficit round robin over replays at REPLAY_TIMEOUT 1800");
    wait_quiet(20_000.0);
    tunnels = '{1, 1, 0, 0};
    unacknowledged_start(tunnels, 16'd1800);
    for (int t = 0; t < 4; t++)
      base[t] = far[t].rx_expected;
    for (int t = 0; t < 2; t++)
      accepted_before[t] = far[t].data_accepted;
    fork
      for (int k = 0; k < 2 && !failed; k++) begin
        make_payload(16 + $urandom_range(44), payload);
        host_send_out(0, 7'd70, 4'(1 + k), payload, 0, accepted);
      end
      out_packets(1, 7'd71, 3, 512, 3);
    join
    tx_log.delete();
    tx_log_on = 1;
    make_payload(16 + $urandom_range(44), payload);
    host_send_out(0, 7'd70, 4'd3, payload, 0, accepted);
    start = $realtime;
    for (int t = 0; t < 2; t++)
      while (far[t].data_accepted < accepted_before[t] + 3 && !failed)
        if ($realtime - start > 40_000.0) begin
          fail($sformatf("tunnel %0d sent %0d of its three DATA frames", t, far[t].data_accepted - accepted_before[t]));
          return;
        end
        else
          #200;
    if (failed) return;

    // frame offsets within a round, the newest and the latest sent
    newest    = '{2, 2};
    latest    = '{2, 2};
    rounds    = 0;
    contended = 0;
    checked   = 0;
    order     = "";
    start     = $realtime;
    while (!failed) begin
      int t;
      int n;
      @(posedge link_tx_clk);
      if (tx_log.size() < checked + 2)
        continue;
      t     = int'(tx_log[checked].tunnel());
      n     = int'(8'(tx_log[checked].seq - base[t]));
      order = {order, " ", frame_name(tx_log[checked], base)};
      if (t == 0 && n < newest[0]) begin
        if (tx_log[checked + 1].tunnel() != 0 || tx_log[checked + 1].seq != tx_log[checked].seq + 8'd1) begin
          for (int i = checked + 1; i < tx_log.size(); i++)
            order = {order, " ", frame_name(tx_log[i], base)};
          fail($sformatf("pcs_tx: tunnel 0 sent its three short frames in more than one visit:%s", order));
          return;
        end
        if (n == 0)
          rounds++;
        if (latest[1] < newest[1] && contended < rounds)
          contended++;
      end
      if (t < 2) begin
        latest[t] = n;
        if (n > newest[t])
          newest[t] = n;
      end
      checked++;
      if (contended > 0 && t == 0 && n == 1)
        break;
      if ($realtime - start > 200_000.0) begin
        fail($sformatf("pcs_tx: tunnel 1 had no replay pending during any of %0d rounds of tunnel 0 in %0.0f ns:%s",
                       rounds, $realtime - start, order));
        return;
      end
    end
    while (tx_log.size() < checked + 2 && !failed)
      @(posedge link_tx_clk);
    tx_log_on = 0;
    order = {order, " ", frame_name(tx_log[checked], base), " ", frame_name(tx_log[checked + 1], base)};
    note($sformatf("workload: order on pcs_tx at REPLAY_TIMEOUT 1800%s", order));
    unacknowledged_end();
  endtask

  // All tunnels up and idle: with credit in both classes no timer runs and nothing is sent.
  task automatic test_idle();
    int  frames_before;
    int  words_before;
    real window;
    bring_up(16'd1024);
    #(2.0 * timeout_ns);
    frames_before = 0;
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 5; k++)
        frames_before += far_side.frames_seen[t][k];
    window = 3.0 * timeout_ns;
    if (window < 30_000.0)
      window = 30_000.0;
    far_side.idle_check = 1;
    words_before = far_side.words_outside_idle;
    $display("FIGURE idle_from_ns %0d", int'($realtime));
    #(window);
    $display("FIGURE idle_to_ns %0d", int'($realtime));
    far_side.idle_check = 0;
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 5; k++)
        frames_before -= far_side.frames_seen[t][k];
    if (frames_before != 0 || far_side.words_outside_idle != words_before)
      fail($sformatf("%0d frames on pcs_tx in %0.0f ns with every tunnel idle", -frames_before, window));
    if (thru_out_valid)
      fail("thru_out_valid while idle");
    if (far_side.thru_seen != 0 || thru_west_count != 0)
      fail("through frames while idle");
    for (int t = 0; t < 4; t++)
      if (far[t].probes_received != 0)
        fail($sformatf("tunnel %0d probed while idle", t));
    expect_register(REG_REPLAYS, 0, "REPLAYS with no replay");
    expect_register(REG_CRC_ERRORS, 0, "CRC_ERRORS with no bad frame");
    expect_register(REG_THRU_TRUNCATED, 0, "THRU_TRUNCATED with no through frame");
    expect_register(REG_CONTEXT_OVERFLOW, 0, "CONTEXT_OVERFLOW with no token");
    if (!failed)
      idle_slot_return();
    if (!failed)
      idle_utmi_reset();
    if (!failed)
      idle_link_loss();
    if (!failed)
      idle_link_states();
  endtask

  // STATUS follows pcs_rx_locked at most 60 ns late, IRQ_STATUS takes the change on the next
  // hclk edge and ahb_irq follows one hclk cycle after that.
  localparam real IRQ_LINK_BOUND_NS = 60.0 + 2.0 * 20.0;

  // Link loss with no AHB transfer for two timeouts before it: ahb_irq must still rise, and a
  // STATUS read must show the lock gone while every tunnel stays up.
  task automatic idle_link_loss();
    logic [31:0] value;
    real         since;
    note("idle: link loss with the bus idle");
    ahb.write(REG_IRQ_STATUS, 32'h0000_003F);
    ahb.write(REG_IRQ_ENABLE, 32'h0000_0001);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    #(2.0 * timeout_ns);
    if (failed) return;
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high before the link loss");
      return;
    end
    since = $realtime;
    link_down(0, 0.0);
    while (ahb_irq !== 1'b1 && $realtime - since < IRQ_LINK_BOUND_NS + 1_000.0)
      #1;
    if (ahb_irq !== 1'b1) begin
      fail($sformatf("ahb_irq still low %0.0f ns after pcs_rx_locked fell with LINK_CHANGE enabled and the bus idle",
                     $realtime - since));
      return;
    end
    if ($realtime - since > IRQ_LINK_BOUND_NS)
      fail($sformatf("ahb_irq rose %0.0f ns after pcs_rx_locked fell, bound %0.0f ns", $realtime - since,
                     IRQ_LINK_BOUND_NS));
    else
      note($sformatf("ahb_irq rose %0.0f ns after pcs_rx_locked fell", $realtime - since));

    // a link loss restarts no tunnel (Link loss), so TUNNEL_UP stays set
    ahb.read(REG_STATUS, value);
    if (value[8] != 1'b0 || value[3:0] != 4'hF)
      fail($sformatf("STATUS reads %08x after the link loss, expected LINK_LOCKED 0 and every tunnel up", value));
    ahb.read(REG_IRQ_STATUS, value);
    if (value[0] != 1'b1)
      fail($sformatf("IRQ_STATUS reads %08x after the link loss", value));
    ahb.write(REG_IRQ_STATUS, 32'h0000_0001);
    #(2_000);
    link_back(0);
    wait_link_probes();
    ahb.write(REG_IRQ_ENABLE, 0);
    ahb.write(REG_IRQ_STATUS, 32'h0000_003F);
    reg_read(REG_STATUS, value);
    if (value[8] != 1'b1 || value[3:0] != 4'hF)
      fail($sformatf("STATUS reads %08x after the relock", value));
    wait_quiet(3.0 * timeout_ns + 20_000.0);
  endtask

  // Tunnel 2 idle with its three general slots full and its gate closed, then utmi_rst_n:
  // the tunnel must free the slots and grant their credits again.
  task automatic idle_utmi_reset();
    real start;
    int  used;
    note("idle: utmi_rst_n with full slots and the gates closed");
    for (int k = 0; k < 3; k++)
      queue_in(2, 7'd16, 4'd2, 64);
    start = $realtime;
    while ((far[2].used[CLASS_GENERAL] != 3 || far[2].sent != 0) && !failed && $realtime - start < 20_000.0)
      #200;
    #(4.0 * timeout_ns);
    used = far[2].used[CLASS_GENERAL];
    pulse_reset("utmi", 100.0);
    start = $realtime;
    while (distance(far[2].peer_credit[CLASS_GENERAL], 8'(used)) != 3 && !failed) begin
      if ($realtime - start > 10_000.0) begin
        fail($sformatf("far end holds %0d general credits for tunnel 2 %0.0f ns after utmi_rst_n",
                       distance(far[2].peer_credit[CLASS_GENERAL], 8'(used)), $realtime - start));
        return;
      end
      #100;
    end
    for (int k = 0; k < 3; k++)
      queue_in(2, 7'd16, 4'd2, 64);
    in_packets(2, 7'd16, 4'd2, 3);

    // and the ingress crossing works again once the reset window is over
    while (relaxed($realtime))
      #500;
    out_packets(2, 7'd16, 2, 32, 1);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (out_required(2) != 0 || out_delivered_count[2] < 2)
      fail("tunnel 2 delivered no OUT packet after utmi_rst_n");
  endtask

  // Three bulk IN frames fill the general slots of tunnel 1 and the link goes idle long
  // enough for its gate to close. The host then reads them, and the slot-free notices
  // must wake the tunnel and bring the credits back to the far end.
  task automatic idle_slot_return();
    int  data_before;
    int  used;
    real start;
    note("idle: slots read after the gate closed");
    data_before = far_side.frames_seen[1][FRAME_DATA];
    for (int k = 0; k < 3; k++)
      queue_in(1, 7'd15, 4'd2, 128);
    start = $realtime;
    while ((far[1].used[CLASS_GENERAL] != 3 || far[1].sent != 0) && !failed) begin
      if ($realtime - start > 20_000.0) begin
        fail($sformatf("tunnel 1 took %0d of three bulk IN frames, %0d unacknowledged",
                       far[1].used[CLASS_GENERAL], far[1].sent));
        return;
      end
      #200;
    end
    if (far[1].todo[CLASS_GENERAL].size() != 0 || distance(far[1].peer_credit[CLASS_GENERAL], far[1].used[CLASS_GENERAL]) != 0)
      fail($sformatf("tunnel 1 granted %0d general credits with three slots full", far[1].peer_credit[CLASS_GENERAL]));
    #(4.0 * timeout_ns);
    in_packets(1, 7'd15, 4'd2, 3);
    if (failed) return;
    start = $realtime;
    used = far[1].used[CLASS_GENERAL];
    while (distance(far[1].peer_credit[CLASS_GENERAL], 8'(used)) != 3 && !failed) begin
      if ($realtime - start > 10_000.0) begin
        fail($sformatf("far end holds %0d general credits for tunnel 1 %0.0f ns after the host read three slots",
                       distance(far[1].peer_credit[CLASS_GENERAL], 8'(used)), $realtime - start));
        return;
      end
      #100;
    end
    note($sformatf("credits back at the far end %0.0f ns after the last read", $realtime - start));
    for (int k = 0; k < 3; k++)
      queue_in(1, 7'd15, 4'd2, 64);
    in_packets(1, 7'd15, 4'd2, 3);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (far_side.frames_seen[1][FRAME_DATA] != data_before)
      fail("tunnel 1 sent a DATA frame with no OUT traffic");
  endtask

  task automatic test_link();
    logic [31:0] value;
    int          replays;
    bring_up(16'd600);
    ahb.write(REG_CRC_ERRORS, 0);
    ahb.write(REG_REPLAYS, 0);

    // a corrupted and a lost IN frame, each followed by more, so our tunnel sees a gap and NAKs
    note("link: corrupted and lost IN frames");
    far_side.corrupt_data_only = 0;
    for (int k = 0; k < 4; k++) begin
      queue_in(0, 7'd30, 4'd1, 64 + 16 * k);
      queue_in(1, 7'd31, 4'd1, 64 + 16 * k);
    end
    far_side.corrupt_theirs[0] = 1;
    far_side.drop_theirs[1] = 1;
    fork
      in_packets(0, 7'd30, 4'd1, 4);
      in_packets(1, 7'd31, 4'd1, 4);
    join
    if (failed) return;
    if (far[0].naks_received == 0 && far[0].replays_sent == 0)
      fail("tunnel 0: a corrupted frame was neither NAKed nor replayed");
    #2000;
    ahb.read(REG_CRC_ERRORS, value);
    if (value < 1)
      fail($sformatf("CRC_ERRORS reads %0d after a corrupted frame", value));

    // our frame lost on the way out: the far end sees a gap and NAKs, we replay
    note("link: our DATA frame lost");
    far_side.drop_ours[2] = 1;
    out_packets(2, 7'd32, 3, 40, 3);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (failed) return;
    if (far[2].replays_seen == 0)
      fail("tunnel 2 never went back after its frame was lost");

    // acknowledgments lost: our replay timer must fire
    note("link: acknowledgments lost");
    far_side.drop_theirs[3] = 1000;
    fork
      out_packets(3, 7'd33, 2, 40, 2);
      begin
        #(1.5 * timeout_ns + 3000.0);
        far_side.drop_theirs[3] = 0;
      end
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (failed) return;
    if (far[3].replays_seen == 0)
      fail("tunnel 3 did not replay while its acknowledgments were lost");
    #2000;
    // every replay so far started with a frame that reached the far end
    ahb.read(REG_REPLAYS, value);
    replays = 0;
    for (int t = 0; t < 4; t++)
      replays += far[t].replays_seen;
    if (value == 0 || int'(value) != replays)
      fail($sformatf("REPLAYS reads %0d, the far end saw %0d go-backs", value, replays));

    // duplicates from the far end: it loses our acknowledgments and replays frames we took
    note("link: duplicate IN frames");
    for (int k = 0; k < 3; k++)
      queue_in(1, 7'd31, 4'd2, 100 + k);
    far_side.drop_ours[1] = 1000;
    #(1.5 * timeout_ns + 3000.0);
    far_side.drop_ours[1] = 0;
    in_packets(1, 7'd31, 4'd2, 3);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (failed) return;
    if (far[1].replays_sent == 0)
      fail("far end never replayed to tunnel 1");
    for (int t = 0; t < 4; t++)
      if (in_waiting(t, 7'(30 + t), 4'd1) + in_waiting(t, 7'(30 + t), 4'd2) != 0)
        fail($sformatf("port %0d has IN data left over", t));

    // sequence wrap on tunnel 0 both ways, with a corrupted frame across the wrap
    note("link: sequence wrap");
    fork
      out_packets(0, 7'd40, 270, 4 + $urandom_range(12), 3);
      begin
        for (int k = 0; k < 270; k++)
          queue_in(0, 7'd40, 4'd5, 4 * $urandom_range(4));
        in_packets(0, 7'd40, 4'd5, 270);
      end
      begin
        while (far[0].data_accepted < 250 && !failed)
          #200;
        far_side.corrupt_theirs[0] = 1;
        far_side.drop_ours[0] = 1;
      end
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (failed) return;
    if (far[0].data_accepted < 270)
      fail($sformatf("tunnel 0 delivered only %0d frames for the wrap", far[0].data_accepted));

    // Relock with rotated lanes and PCS skip cycles. Nothing restarts: no RESYNC, the
    // sequence numbers go on, and every tunnel probes once the link is back.
    note("link: relock with rotated lanes");
    far_side.skip_rate = 40;
    begin
      int         resyncs_before;
      logic [7:0] expected_before[4];
      resyncs_before = resyncs_min();
      for (int t = 0; t < 4; t++)
        expected_before[t] = far[t].rx_expected;
      relock(2000, 2);
      if (failed) return;
      if (resyncs_min() != resyncs_before)
        fail("a tunnel resynchronized after a relock");
      for (int t = 0; t < 4; t++)
        if (far[t].rx_expected != expected_before[t] || far[t].link_probes_received == 0)
          fail($sformatf("tunnel %0d after the relock: far end expects sequence %0d (before %0d), %0d probes",
                         t, far[t].rx_expected, expected_before[t], far[t].link_probes_received));
    end
    fork
      out_packets(1, 7'd41, 3, 200, 2);
      begin
        for (int k = 0; k < 3; k++)
          queue_in(2, 7'd42, 4'd1, 300);
        in_packets(2, 7'd42, 4'd1, 3);
      end
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    reg_read(REG_STATUS, value);
    if (value[3:0] != 4'hF || value[8] != 1'b1)
      fail($sformatf("STATUS reads %08x with every tunnel up and the link locked", value));
    if (!failed)
      link_far_hop();
    if (!failed)
      link_probe_at_grant();
  endtask

  // The far zone several hops away. FAR_HOP (CTRL[19:16]) goes into H0 of every frame that a
  // tunnel sends, so with 2 the RESYNC, RESYNC_ACK, CONTROL and DATA frames of all four tunnels
  // carry hop 2 and the tunnels come up with a far end at that distance, and with 0 they carry 0.
  // The field is changed with ENABLE low, and the rise restarts both ends.
  task automatic link_far_hop();
    link_hop_round(4'd2);
    if (!failed)
      link_hop_round(4'd0);
  endtask

  task automatic hop_traffic(int port);
    out_packets(port, 7'(44 + port), 2, 24, 1);
    queue_in(port, 7'(44 + port), 4'd2, 40);
    in_packets(port, 7'(44 + port), 4'd2, 1);
  endtask

  task automatic link_hop_round(logic [3:0] hop);
    int resyncs_before;
    note($sformatf("link: far zone at hop %0d", hop));
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    ahb.write(REG_CTRL, {12'h000, hop, 16'h0000});
    #(2_000);
    far_side.far_hop = hop;
    tx_hop_clear(hop);
    tx_hop_check = 1;
    resyncs_before = resyncs_min();
    relaxed_until_ns = $realtime + 3.0 * timeout_ns + 30_000.0;
    ahb.write(REG_CTRL, {12'h000, hop, 16'h0001});
    our_tunnels_restart($realtime);
    for (int t = 0; t < 4; t++)
      far[t].start_resync($realtime);
    wait_tunnels_up(resyncs_before);
    if (failed) return;

    // DATA both ways, so our tunnels also send CONTROL frames with their acknowledgments
    fork
      hop_traffic(0);
      hop_traffic(1);
      hop_traffic(2);
      hop_traffic(3);
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    tx_hop_check = 0;
    if (failed) return;
    for (int t = 0; t < 4; t++)
      for (int k = FRAME_DATA; k <= FRAME_RESYNC_ACK; k++)
        if (tx_hop_frames[t][k] == 0) begin
          fail($sformatf("pcs_tx: no frame of type %0d from tunnel %0d with hop %0d", k, t, hop));
          return;
        end
    expect_register(REG_CTRL, {12'h000, hop, 16'h0001}, "CTRL with FAR_HOP");
  endtask

  // The far end probes (CONTROL with NAK set, acknowledging every frame we sent) just as a new
  // DATA frame is granted. Taken before the grant takes effect or in its cycle, the probe finds
  // nothing unacknowledged, so the frame leaves once and a CONTROL frame or the frame itself
  // answers. Taken later, it is a go-back for the new frame, which REPLAYS must count.
  // At offset 0 the probe's last word leaves the far end about 220 ns before the frame's start
  // word on pcs_tx, which is about where the tunnel takes it in the grant's cycle. The offsets
  // step by half a core_clk period, six periods either side.
  localparam real PROBE_LEAD_NS = 155.0;
  localparam int  PROBE_STEPS   = 25;

  task automatic link_probe_at_grant();
    int tunnels[2];
    int outcomes[3];
    tunnels = '{1, 3};
    note("link: far-end probe at the grant of a new DATA frame");

    // reset value of REPLAY_TIMEOUT
    ahb.write(REG_REPLAY_TIMEOUT, 32'd4096);
    #(400);
    set_timeout(16'd4096);
    foreach (tunnels[i]) begin
      outcomes = '{0, 0, 0};
      for (int step = 0; step < PROBE_STEPS && !failed; step++)
        probe_at_grant(tunnels[i], real'(step - PROBE_STEPS / 2) * core_period / 2.0, 1 + step % 8, outcomes);
      if (failed) return;
      note($sformatf("tunnel %0d: %0d probes answered by a CONTROL frame, %0d by the new frame, %0d go-backs",
                     tunnels[i], outcomes[0], outcomes[1], outcomes[2]));
      // a window that no longer straddles the grant tests nothing here
      if (outcomes[0] + outcomes[1] == 0 || outcomes[2] == 0)
        fail($sformatf("tunnel %0d: the probes never met the grant of the new frame", tunnels[i]));
    end

    ahb.write(REG_REPLAY_TIMEOUT, 32'd600);
    #(400);
    set_timeout(16'd600);
  endtask

  // end of the next packet with this PID that the host sends to a port, as rx_active falls
  task automatic wait_host_packet_end(int port, logic [7:0] pid);
    bit first;
    bit match;
    first = 0;
    match = 0;
    forever begin
      @(posedge utmi_clk);
      if (!utmi_rx_active[port]) begin
        if (match)
          return;
        first = 1;
      end
      else if (first && utmi_rx_valid[port]) begin
        first = 0;
        match = utmi_rx_data[port] == pid;
      end
    end
  endtask

  // link_tx_clk cycles as "210 ns before" or "30 ns after"
  function automatic string offset_text(longint cycles);
    return $sformatf("%0d ns %s", 10 * (cycles < 0 ? -cycles : cycles), cycles < 0 ? "before" : "after");
  endfunction

  // outcomes: answered by CONTROL, answered by the new frame, go-back
  task automatic probe_at_grant(int tunnel, real offset_ns, int bytes, ref int outcomes[3]);
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [7:0]  payload[$];
    logic [7:0]  seq;
    int          gobacks_before;
    int          gobacks;
    int          copies;
    int          controls;
    longint      probe_end;
    longint      frame_start;
    longint      copy_start;
    string       probe_time;
    bit          accepted;

    wait_port_quiet(tunnel, 20_000.0);
    ahb.read(REG_REPLAYS, replays_before);
    gobacks_before = far[tunnel].replays_seen;
    seq = far[tunnel].rx_expected;
    far[tunnel].frozen_ack = seq;
    far[tunnel].freeze_ack = 1;
    tx_log.delete();
    tx_log_on = 1;

    make_payload(bytes, payload);
    fork
      host_send_out(tunnel, 7'd35, 4'd1, payload, 0, accepted);
      begin
        wait_host_packet_end(tunnel, PID_OUT);
        #(PROBE_LEAD_NS + 16.666 * real'(bytes) + offset_ns);
        far[tunnel].nak_owed = 1;
        while (far[tunnel].nak_owed || far_side.current_frame != null)
          @(posedge link_rx_clk);
        probe_end = tx_cycle;
      end
    join

    // An ack before a go-back's copy is granted would turn the copy into a CONTROL frame, so the
    // ack waits 3 us.
    #(3_000);
    far[tunnel].freeze_ack = 0;
    far[tunnel].ack_owed   = 1;
    wait_port_quiet(tunnel, 20_000.0);
    #(500);
    tx_log_on = 0;
    ahb.read(REG_REPLAYS, replays_after);
    if (failed) return;

    copies      = 0;
    controls    = 0;
    frame_start = 0;
    copy_start  = 0;
    foreach (tx_log[i]) begin
      if (int'(tx_log[i].tunnel()) != tunnel)
        continue;
      if (tx_log[i].h0[31:28] == FRAME_DATA && tx_log[i].seq == seq) begin
        if (copies == 0)
          frame_start = tx_log[i].start;
        else
          copy_start = tx_log[i].start;
        copies++;
      end
      else if (tx_log[i].h0[31:28] == FRAME_CONTROL && tx_log[i].start > probe_end)
        controls++;
    end
    gobacks = far[tunnel].replays_seen - gobacks_before;
    probe_time = offset_text(probe_end - frame_start);
    note($sformatf("tunnel %0d, %0d bytes, offset %0.1f ns: probe ended %s the start word, frame %0d sent %0d times%s, %0d CONTROL frames after the probe, REPLAYS +%0d",
                   tunnel, bytes, offset_ns, probe_time, seq, copies,
                   copies == 2 ? $sformatf(" (again %0d ns later)", 10 * (copy_start - frame_start)) : "",
                   controls, replays_after - replays_before));

    if (copies == 0 || copies > 2) begin
      fail($sformatf("tunnel %0d sent frame %0d %0d times around the far end's probe", tunnel, seq, copies));
      return;
    end
    if (int'(replays_after - replays_before) != copies - 1 || gobacks != copies - 1) begin
      fail($sformatf("tunnel %0d sent frame %0d %0d times around a probe that ended %s its start word, the far end saw %0d go-backs and REPLAYS rose by %0d",
                     tunnel, seq, copies, probe_time, gobacks, replays_after - replays_before));
      return;
    end
    // a probe that ends after the frame's start word reaches the tunnel after the grant
    if (copies == 1 && probe_end >= frame_start) begin
      fail($sformatf("tunnel %0d did not go back for frame %0d on a NAK that ended %s its start word",
                     tunnel, seq, probe_time));
      return;
    end
    if (copies == 2)
      outcomes[2]++;
    else if (controls > 0)
      outcomes[0]++;
    else
      outcomes[1]++;
  endtask

  task automatic test_credits();
    logic [7:0] setup_bytes[$];
    logic [7:0] empty[$];
    bit         accepted;
    bit         got;
    int         delivered;
    bring_up(16'd800);

    // finding 5: an abandoned bulk IN endpoint holds the general slots, and a control read
    // on endpoint 0 still works
    note("credits: abandoned bulk endpoint, then a control read");
    for (int k = 0; k < 6; k++)
      queue_in(0, 7'd50, 4'd2, 512);
    #(20_000);
    if (far[0].in_backlog() != 3 || far[0].used[CLASS_GENERAL] != 3)
      fail($sformatf("tunnel 0 took %0d general frames with three general slots", far[0].used[CLASS_GENERAL]));
    setup_bytes = {8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h12, 8'h00};
    delivered = out_delivered_count[0];
    host_send_out(0, 7'd50, 4'd0, setup_bytes, 1, accepted);
    if (!accepted) begin
      fail("SETUP not accepted");
      return;
    end
    while (out_delivered_count[0] <= delivered && !failed)
      #100;
    queue_in(0, 7'd50, 4'd0, 18);
    in_packets(0, 7'd50, 4'd0, 1, 400);
    if (failed) return;
    host_send_out(0, 7'd50, 4'd0, empty, 0, accepted);
    if (!accepted)
      fail("status stage OUT of the control read not accepted");
    in_packets(0, 7'd50, 4'd2, 6);

    // finding 1: a one-way IN stream of 10 x 512 bytes, acknowledged by CONTROL frames alone
    note("credits: one-way IN stream");
    for (int k = 0; k < 10; k++)
      queue_in(1, 7'd51, 4'd1, 512);
    in_packets(1, 7'd51, 4'd1, 10);
    if (failed) return;
    if (far_side.frames_seen[1][FRAME_DATA] != 0)
      fail("tunnel 1 sent DATA frames with no OUT traffic");

    // two-way at zero credits: the far device holds its slots and the host holds ours
    note("credits: two-way at zero credits");
    far_consume_enable[2] = 0;
    for (int k = 0; k < 5; k++)
      queue_in(2, 7'd52, 4'd3, 256);
    fork
      out_packets(2, 7'd52, 6, 256, 3);
      begin
        real start;
        start = $realtime;
        while ((far[2].occupied[CLASS_GENERAL] != 3 || far[2].used[CLASS_GENERAL] != 3) && !failed) begin
          if ($realtime - start > 100_000.0) begin
            fail($sformatf("tunnel 2 never reached zero credits both ways: far end holds %0d OUT frames, sent %0d IN frames",
                           far[2].occupied[CLASS_GENERAL], far[2].used[CLASS_GENERAL]));
            break;
          end
          #500;
        end
        #(5_000);
        if (far[2].data_accepted != 3)
          fail($sformatf("tunnel 2 sent %0d OUT frames against three far-end credits", far[2].data_accepted));
        in_packets(2, 7'd52, 4'd3, 1);
        far_consume_enable[2] = 1;
        in_packets(2, 7'd52, 4'd3, 4);
      end
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (failed) return;

    // the endpoint-0 slot: a second endpoint-0 frame waits for the host to free the first
    note("credits: endpoint-0 slot full");
    queue_in(3, 7'd53, 4'd0, 8);
    queue_in(3, 7'd53, 4'd0, 8);
    #(10_000);
    if (far[3].used[CLASS_EP0] != 1)
      fail($sformatf("tunnel 3 granted %0d endpoint-0 frames with one slot", far[3].used[CLASS_EP0]));
    in_packets(3, 7'd53, 4'd0, 2);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (!failed)
      credits_control_behind_bulk();
    if (!failed)
      fork
        credits_endpoint0(0);
        credits_endpoint0(1);
        credits_endpoint0(2);
        credits_endpoint0(3);
      join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (!failed) begin
      note("credits: back-to-back control reads with a slow far device");
      fork
        credits_slow_control(0);
        credits_slow_control(1);
        credits_slow_control(2);
        credits_slow_control(3);
      join
      wait_quiet(3.0 * timeout_ns + 20_000.0);
    end
  endtask

  // The far device keeps its endpoint-0 slot, so after one SETUP the proxy has no endpoint-0
  // credit: OUT and PING to endpoint 0 get NAK. Four more SETUPs are still taken, and they wait
  // in the tunnel until the slot is free, while a fifth finds the queue full. Then the status
  // stage goes through, and two endpoint-0 IN frames need slot 0 twice.
  task automatic credits_endpoint0(int port);
    logic [7:0] setup_bytes[$];
    logic [7:0] empty[$];
    logic [6:0] address;
    bit         accepted;
    int         answer;
    int         delivered;
    real        start;
    address = 7'(56 + port);
    setup_bytes = {8'h00, 8'h09, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    far_hold[port][CLASS_EP0] = 1;
    delivered = out_delivered_count[port];
    host_send_out(port, address, 4'd0, setup_bytes, 1, accepted, 20);
    start = $realtime;
    while (out_delivered_count[port] == delivered && !failed && $realtime - start < 20_000.0)
      #100;
    #(3_000);
    for (int k = 0; k < 2 && !failed; k++) begin
      case (port)
        0: host0.out_transaction(PID_OUT, address, 4'd0, 1'b1, empty, 0, answer);
        1: host1.out_transaction(PID_OUT, address, 4'd0, 1'b1, empty, 0, answer);
        2: host2.out_transaction(PID_OUT, address, 4'd0, 1'b1, empty, 0, answer);
        default: host3.out_transaction(PID_OUT, address, 4'd0, 1'b1, empty, 0, answer);
      endcase
      if (answer != host0.ANSWER_NAK)
        fail($sformatf("port %0d endpoint-0 OUT with no far-end credit got %s", port, host0.answer_name(answer)));
      case (port)
        0: host0.ping_transaction(address, 4'd0, answer);
        1: host1.ping_transaction(address, 4'd0, answer);
        2: host2.ping_transaction(address, 4'd0, answer);
        default: host3.ping_transaction(address, 4'd0, answer);
      endcase
      if (answer != host0.ANSWER_NAK)
        fail($sformatf("port %0d endpoint-0 PING with no far-end credit got %s", port, host0.answer_name(answer)));
      host_send_out(port, address, 4'd0, setup_bytes, 1, accepted, 1);
      if (!accepted)
        fail($sformatf("port %0d SETUP with no far-end credit not answered ACK", port));
      #(2_000);
    end

    // Two more fill the queue, with the endpoint-0 credit at -4, and a fifth finds no room.
    for (int k = 0; k < 2 && !failed; k++) begin
      host_send_out(port, address, 4'd0, setup_bytes, 1, accepted, 1);
      if (!accepted)
        fail($sformatf("port %0d SETUP with %0d packets queued not answered ACK", port, 2 + k));
    end
    case (port)
      0: host0.out_transaction(PID_SETUP, address, 4'd0, 1'b0, setup_bytes, 0, answer);
      1: host1.out_transaction(PID_SETUP, address, 4'd0, 1'b0, setup_bytes, 0, answer);
      2: host2.out_transaction(PID_SETUP, address, 4'd0, 1'b0, setup_bytes, 0, answer);
      default: host3.out_transaction(PID_SETUP, address, 4'd0, 1'b0, setup_bytes, 0, answer);
    endcase
    if (answer != host0.ANSWER_NONE && !failed)
      fail($sformatf("port %0d SETUP with four packets queued got %s", port, host0.answer_name(answer)));
    #(2_000);
    if (out_delivered_count[port] != delivered + 1)
      fail($sformatf("port %0d sent endpoint-0 packets to the far end without credit", port));
    far_hold[port][CLASS_EP0] = 0;
    wait_delivered(port, "SETUP held for credit");
    if (out_delivered_count[port] != delivered + 5)
      fail($sformatf("port %0d delivered %0d of five SETUPs", port, out_delivered_count[port] - delivered));
    host_send_out(port, address, 4'd0, empty, 0, accepted, 40);
    if (!accepted)
      fail($sformatf("port %0d status stage not accepted once the far end freed its slot", port));
    queue_in(port, address, 4'd0, 16);
    queue_in(port, address, 4'd0, 24);
    in_packets(port, address, 4'd0, 2, 400);
  endtask

  // Both directions of a bulk endpoint blocked at once on port 3: the host leaves bulk IN
  // data unread, and the far device takes no more bulk OUT data. A control read on
  // endpoint 0 must still go through all three stages, while every bulk OUT and PING that
  // the host keeps sending gets NAK.
  task automatic credits_control_behind_bulk();
    logic [7:0] setup_bytes[$];
    logic [7:0] payload[$];
    logic [7:0] empty[$];
    bit         accepted;
    bit         bulk_stop;
    int         bulk_tries;
    int         delivered;
    real        start;
    note("credits: control read behind a bulk endpoint blocked both ways");

    // IN: three slots full and a fourth frame ready at the far end, which must not take
    // it into its ring without a credit
    for (int k = 0; k < 4; k++)
      queue_in(3, 7'd54, 4'd2, 256);
    start = $realtime;
    while ((far[3].used[CLASS_GENERAL] != 3 || far[3].sent != 0) && !failed && $realtime - start < 30_000.0)
      #200;
    if (far[3].todo[CLASS_GENERAL].size() != 1 || far[3].ring.size() != 0)
      fail($sformatf("far tunnel 3 holds %0d bulk IN frames in its ring and %0d waiting, expected 0 and 1",
                     far[3].ring.size(), far[3].todo[CLASS_GENERAL].size()));

    // OUT: the far device keeps its general slots, so three packets use up the credits
    far_hold[3][CLASS_GENERAL] = 1;
    out_packets(3, 7'd54, 3, 64, 1);
    wait_port_quiet(3, 3.0 * timeout_ns + 20_000.0);
    #(5_000);
    if (far[3].occupied[CLASS_GENERAL] != 3)
      fail($sformatf("far tunnel 3 holds %0d bulk OUT packets, expected 3", far[3].occupied[CLASS_GENERAL]));

    bulk_stop  = 0;
    bulk_tries = 0;
    fork
      begin
        int answer;
        while (!bulk_stop && !failed) begin
          make_payload(64, payload);
          host3.out_transaction(PID_OUT, 7'd54, 4'd1, host3.host_toggle[host3.context_key(7'd54, 4'd1, 0)],
                                payload, 0, answer);
          if (answer != host3.ANSWER_NAK)
            fail($sformatf("bulk OUT with no far-end credit got %s", host3.answer_name(answer)));
          host3.ping_transaction(7'd54, 4'd1, answer);
          if (answer != host3.ANSWER_NAK)
            fail($sformatf("bulk PING with no far-end credit got %s", host3.answer_name(answer)));
          bulk_tries++;
          #(1_000);
        end
      end
      begin
        setup_bytes = {8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h40, 8'h00};
        delivered = out_delivered_count[3];
        host_send_out(3, 7'd54, 4'd0, setup_bytes, 1, accepted, 20);
        if (!accepted)
          fail("SETUP behind the blocked bulk endpoint not accepted");
        start = $realtime;
        while (out_delivered_count[3] <= delivered && !failed && $realtime - start < 20_000.0)
          #100;
        if (out_delivered_count[3] <= delivered)
          fail("SETUP behind the blocked bulk endpoint never reached the far end");
        queue_in(3, 7'd54, 4'd0, 64);
        in_packets(3, 7'd54, 4'd0, 1, 400);
        delivered = out_delivered_count[3];
        host_send_out(3, 7'd54, 4'd0, empty, 0, accepted, 40);
        if (!accepted)
          fail("status stage behind the blocked bulk endpoint not accepted");
        start = $realtime;
        while (out_delivered_count[3] <= delivered && !failed && $realtime - start < 20_000.0)
          #100;
        if (out_delivered_count[3] <= delivered)
          fail("status stage behind the blocked bulk endpoint never reached the far end");
        bulk_stop = 1;
      end
    join
    if (failed) return;
    if (far[3].todo[CLASS_GENERAL].size() != 1)
      fail("far tunnel 3 sent its fourth bulk IN frame with the slots still full");
    note($sformatf("credits: %0d bulk OUT and PING pairs refused during the control read", bulk_tries));

    far_hold[3][CLASS_GENERAL] = 0;
    out_packets(3, 7'd54, 1, 64, 1);
    in_packets(3, 7'd54, 4'd2, 4);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
  endtask

  // per-tunnel consumption by the far device
  bit far_consume_enable[4];
  bit far_hold[4][2];
  initial
    for (int t = 0; t < 4; t++) begin
      far_consume_enable[t] = 1;
      far_hold[t]           = '{0, 0};
    end

  task automatic test_through();
    logic [31:0] value;
    int          east;
    int          west;

    // finding 2 first half: link down and every gate closed, then a through frame from the
    // west and a register read
    bring_up(16'd700, 0);
    thru_out_rule = 1;
    #(5_000);
    note("through: from the idle state with the link down");
    queue_east(4, 0);
    while (thru_east_count != 1 && !failed)
      #100;
    reg_read(REG_STATUS, value);
    if (value[8] != 1'b0)
      fail($sformatf("STATUS %08x shows the link locked", value));
    pcs_rx_locked_set(1);
    wait_tunnels_up(0);
    if (failed) return;

    // normal through traffic both ways, with gaps on both sides
    // thru_out_ready high in nine cycles of ten is still faster than the link
    note("through: both directions with gaps");
    neighbour.valid_gaps = 4;
    neighbour.ready_gaps = 9;
    for (int k = 0; k < 8; k++) begin
      queue_east($urandom_range(128), 0);
      queue_west($urandom_range(128), 4'(1 + $urandom_range(14)), 0, 0);
    end
    wait_quiet(50_000.0);
    if (failed) return;

    // A neighbour that takes a word in four cycles of five falls behind a stream of long
    // frames. Frames are then cut with the complemented CRC or dropped whole, and counted.
    note("through: neighbour slower than the link");
    begin
      int west;
      int cut;
      reg_read(REG_THRU_TRUNCATED, value);
      west = thru_west_count;
      cut  = thru_truncated_count;
      thru_out_rule = 0;
      neighbour.ready_gaps = 4;
      for (int k = 0; k < 8; k++)
        queue_west(128, 4'd1, 0, 1);
      wait_quiet(50_000.0);
      if (failed) return;
      neighbour.ready_gaps = 9;
      thru_out_rule = 1;
      #(1_000);
      reg_read(REG_THRU_TRUNCATED, value);
      note($sformatf("through: %0d of 8 frames whole, %0d cut, THRU_TRUNCATED %0d", thru_west_count - west,
                     thru_truncated_count - cut, value));
      if (thru_truncated_count == cut)
        fail("no through frame cut with the neighbour slower than the link");
      if (int'(value) != 8 - (thru_west_count - west))
        fail($sformatf("THRU_TRUNCATED reads %0d with %0d of 8 frames not whole", value, 8 - (thru_west_count - west)));
    end

    // finding 3: a corrupted through frame in each direction leaves with a bad CRC
    note("through: corrupted frames");
    neighbour.valid_gaps = 0;
    neighbour.ready_gaps = 9;
    queue_east(20, 1);
    queue_west(20, 4'd1, 1, 0);
    queue_east(3, 0);
    queue_west(3, 4'd5, 0, 0);
    wait_quiet(20_000.0);
    if (failed) return;

    // finding 12: thru_out_ready low in mid-frame; the frame is cut, counted, and tunnel
    // frames behind it still arrive
    note("through: thru_out_ready held low");
    ahb.write(REG_THRU_TRUNCATED, 0);
    ahb.write(REG_CRC_ERRORS, 0);
    west = thru_truncated_count;
    queue_west(128, 4'd1, 0, 1);
    fork
      begin
        while (!thru_out_valid && !failed)
          @(posedge core_clk);
        repeat (10) @(posedge core_clk);
        thru_out_rule = 0;
        neighbour.hold_ready_low = 1;
        #(8_000);
        neighbour.hold_ready_low = 0;
      end
      begin
        #(500);
        for (int k = 0; k < 4; k++)
          queue_in(0, 7'd60, 4'd1, 512);
        in_packets(0, 7'd60, 4'd1, 4);
      end
    join
    queue_west(16, 4'd1, 0, 0);
    wait_quiet(20_000.0);
    if (failed) return;
    if (thru_truncated_count != west + 1)
      fail($sformatf("%0d through frames cut with thru_out_ready low for 8 us, expected 1", thru_truncated_count - west));
    #(1_000);
    ahb.read(REG_THRU_TRUNCATED, value);
    if (value != 1)
      fail($sformatf("THRU_TRUNCATED reads %0d, expected 1", value));
    ahb.read(REG_CRC_ERRORS, value);
    if (value != 0)
      fail($sformatf("CRC_ERRORS reads %0d after a truncated through frame", value));

    // a short stall does not cut the frame
    thru_out_rule = 1;
    queue_west(64, 4'd1, 0, 0);
    fork
      begin
        while (!thru_out_valid && !failed)
          @(posedge core_clk);
        repeat (5) @(posedge core_clk);
        neighbour.hold_ready_low = 1;
        repeat (12) @(posedge core_clk);
        neighbour.hold_ready_low = 0;
      end
    join
    wait_quiet(20_000.0);
    if (failed) return;

    // finding 8: a frame offered in each cycle around the gate closing after the last one
    note("through: words offered around gate closure");
    for (int d = 0; d < 16 && !failed; d++) begin
      east = thru_east_count;
      neighbour.offer_delay = d;
      queue_east(d % 3, 0);
      while (thru_east_count != east + 1 && !failed)
        @(posedge core_clk);
      repeat (d) @(posedge core_clk);
    end
    neighbour.offer_delay = 0;

    // finding 2 second half: tunnels disabled and idle, every gate can close; through frames
    // both ways and a register access still work
    note("through: tunnels disabled, gates closed");
    ahb.write(REG_CTRL, 32'h0000_0000);
    #(3.0 * timeout_ns);
    for (int t = 0; t < 4; t++)
      far[t].answer_due_ns = -1.0;
    east = thru_east_count;
    west = thru_west_count;
    queue_west(6, 4'd2, 0, 0);
    #(3_000);
    queue_east(6, 0);
    wait_quiet(20_000.0);
    if (thru_east_count != east + 1 || thru_west_count != west + 1)
      fail("through frames did not cross with the tunnels disabled");
    far_side.corrupt_theirs[0] = 0;
    expect_register(REG_CTRL, 32'h0000_0000, "CTRL with the tunnels disabled");
    ahb.write(REG_CTRL, 32'h0000_0001);
    begin
      int resyncs_before;
      resyncs_before = resyncs_min();
      our_tunnels_restart($realtime);
      for (int t = 0; t < 4; t++)
        far[t].start_resync($realtime);
      wait_tunnels_up(resyncs_before);
    end
    thru_out_rule = 0;
    if (!failed)
      thru_out_rule_check();
    if (!failed)
      through_sustained();
    if (!failed)
      through_start_stalls();
  endtask

  // The workload's traffic with the neighbour sending through frames back to back: the longest
  // wait on thru_in_ready must stay within the bound that the interface gives the neighbour.
  task automatic through_sustained();
    note("through: sustained tunnel load with thru_in backlogged");
    neighbour.valid_gaps = 0;
    neighbour.ready_gaps = 9;
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 2; k++)
        queue_in(t, 7'(10 + t), 4'd3, 512);
    for (int k = 0; k < 16; k++)
      queue_east(128, 0);
    thru_in_wait_max = 0;
    thru_in_measure  = 1;
    fork
      port_traffic(0, 2, 512);
      port_traffic(1, 2, 512);
      port_traffic(2, 2, 512);
      port_traffic(3, 2, 512);
    join
    wait_quiet(20_000.0);
    thru_in_measure = 0;
    if (failed) return;
    $display("FIGURE thru_in_ready_low_max %0d", thru_in_wait_max);
    if (thru_in_wait_max > THRU_IN_READY_LOW_BOUND)
      fail($sformatf("thru_in_ready low for %0d core cycles with a word offered (until %0.0f ns), bound %0d",
                     thru_in_wait_max, thru_in_wait_max_ns, THRU_IN_READY_LOW_BOUND));
  endtask

  // One stall of thru_out_ready of 25 core cycles, the most that the interface allows, near the
  // start of a through frame that crosses an idle link: from the cycle in which word 0, 1 or 5 is
  // first offered, or 16 to 34 core cycles after the start word left the far end. Each frame
  // (hop 1 to 15, 60 to 128 payload words) must arrive whole, and THRU_TRUNCATED stays at 0.
  localparam int THRU_OUT_STALL_CYCLES = 25;

  task automatic through_start_stalls();
    int stall_words[3] = '{0, 1, 5};
    int west;
    int stalls;
    note("through: a 25-cycle stall at the start of a frame");
    neighbour.valid_gaps = 0;
    neighbour.ready_gaps = 0;
    ahb.write(REG_THRU_TRUNCATED, 0);
    for (int k = 0; k < 3 + 19 && !failed; k++) begin
      real start;
      #(2_000 + $urandom_range(9000) / 1000.0);
      west   = thru_west_count;
      stalls = neighbour.stalls_done;
      note(k < 3 ? $sformatf("through: stall from word %0d", stall_words[k])
                 : $sformatf("through: stall from %0d core cycles after the start word", 16 + k - 3));
      if (k < 3) begin
        neighbour.stall_word   = stall_words[k];
        neighbour.stall_cycles = THRU_OUT_STALL_CYCLES;
      end
      queue_west(60 + $urandom_range(68), 4'(1 + $urandom_range(14)), 0, 0);
      if (k >= 3) begin
        wait_through_start();
        repeat (16 + k - 3) @(posedge core_clk);
        #0.5;
        neighbour.stall(THRU_OUT_STALL_CYCLES);
      end
      start = $realtime;
      while (thru_west_count != west + 1 && !failed) begin
        if ($realtime - start > 10_000.0) begin
          fail("through frame with a 25-cycle stall never arrived on thru_out");
          return;
        end
        @(posedge core_clk);
      end
      if (neighbour.stalls_done != stalls + 1)
        fail("the stall never started");
    end
    neighbour.stall_word = -1;
    neighbour.ready_gaps = 9;
    wait_quiet(20_000.0);
    expect_register(REG_THRU_TRUNCATED, 0, "THRU_TRUNCATED after single stalls of 25 cycles");
  endtask

  // the start word of the far end's through frame, just after it is put on pcs_rx
  task automatic wait_through_start();
    do begin
      @(posedge link_rx_clk);
      #0.1;
    end while (!(pcs_rx_valid && pcs_rx_ctrl == PCS_K_LANE0 && pcs_rx_data == PCS_START
                 && far_side.current_source == 4) && !failed);
  endtask


  // USB answers of the proxy
  task automatic test_proxy();
    logic [7:0] payload[$];
    logic [7:0] bytes[$];
    logic [7:0] reply[$];
    int         answer;
    bit         toggle;
    bit         accepted;
    bit         got;
    logic [31:0] value;
    bring_up(16'd800);

    note("proxy: bad token CRC, rx_error and SOF get no answer");
    token_bytes(PID_IN, 7'd70, 4'd1, bytes);
    bytes[2] = bytes[2] ^ 8'h80;
    host0.send_packet(bytes, 0);
    token_bytes(PID_SOF, 7'd5, 4'd3, bytes);
    host0.send_packet(bytes, 0);
    token_bytes(PID_PING, 7'd70, 4'd1, bytes);
    host0.send_packet(bytes, 0, 1);
    repeat (40) @(posedge utmi_clk);

    note("proxy: OUT with a bad CRC16 or rx_error is dropped without answer");
    make_payload(64, payload);
    host0.out_transaction(PID_OUT, 7'd70, 4'd1, 1'b0, payload, 1, answer);
    if (answer != host0.ANSWER_NONE)
      fail($sformatf("OUT with a bad CRC16 got %s", host0.answer_name(answer)));
    token_bytes(PID_OUT, 7'd70, 4'd1, bytes);
    host0.send_packet(bytes, 0);
    data_bytes(1'b0, payload, bytes);
    host0.send_packet(bytes, 1, 1);
    host0.wait_answer(answer, reply);
    if (answer != host0.ANSWER_NONE)
      fail($sformatf("OUT data with rx_error got %s", host0.answer_name(answer)));

    note("proxy: good OUT, then PING and OUT while pending");
    far_consume_enable[0] = 0;
    far[0].freeze_ack = 1;
    far[0].frozen_ack = far[0].rx_expected;
    host_send_out(0, 7'd70, 4'd1, payload, 0, accepted, 10);
    if (!accepted)
      fail("first OUT not accepted");
    #(3000);
    host0.ping_transaction(7'd70, 4'd1, answer);
    if (answer != host0.ANSWER_NAK)
      fail($sformatf("PING to a pending context got %s", host0.answer_name(answer)));
    host0.out_transaction(PID_OUT, 7'd70, 4'd1, 1'b1, payload, 0, answer);
    if (answer != host0.ANSWER_NAK)
      fail($sformatf("OUT to a pending context got %s", host0.answer_name(answer)));

    note("proxy: three outstanding OUT packets fill the port's queue");
    host_send_out(0, 7'd70, 4'd2, payload, 0, accepted, 10);
    host_send_out(0, 7'd70, 4'd3, payload, 0, accepted, 10);
    host0.ping_transaction(7'd70, 4'd4, answer);
    if (answer != host0.ANSWER_NAK)
      fail($sformatf("PING with three packets outstanding got %s", host0.answer_name(answer)));
    host0.out_transaction(PID_OUT, 7'd70, 4'd4, 1'b0, payload, 0, answer);
    if (answer != host0.ANSWER_NAK)
      fail($sformatf("OUT with three packets outstanding got %s", host0.answer_name(answer)));
    far[0].freeze_ack = 0;
    far_consume_enable[0] = 1;
    out_packets(0, 7'd70, 4, 64, 4);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (failed) return;

    note("proxy: toggle mismatch is acknowledged and dropped");
    begin
      int delivered;
      delivered = out_delivered_count[0];
      host_send_out(0, 7'd70, 4'd1, payload, 0, accepted, 20);
      #(5_000);
      host0.host_toggle[host0.context_key(7'd70, 4'd1, 0)] ^= 1'b1;
      host_send_out(0, 7'd70, 4'd1, payload, 0, accepted, 20);
      if (accepted)
        fail("OUT with the wrong toggle was accepted");
      #(5_000);
      if (out_delivered_count[0] != delivered + 1)
        fail("OUT with the wrong toggle reached the far end");
    end

    note("proxy: IN data sent again until the host acknowledges it");
    queue_in(0, 7'd71, 4'd1, 100);
    host_receive_in(0, 7'd71, 4'd1, 400, got, 0);
    host_receive_in(0, 7'd71, 4'd1, 10, got, 0);
    in_transaction_new_token(0);
    host_receive_in(0, 7'd71, 4'd1, 10, got, 1);
    if (!got)
      fail("IN data lost after an unacknowledged attempt");

    note("proxy: zero-length IN and OUT packets, 512 bytes exactly");
    queue_in(0, 7'd71, 4'd1, 0);
    queue_in(0, 7'd71, 4'd1, 512);
    in_packets(0, 7'd71, 4'd1, 2);
    payload.delete();
    host_send_out(0, 7'd70, 4'd2, payload, 0, accepted, 20);
    make_payload(512, payload);
    host_send_out(0, 7'd70, 4'd3, payload, 0, accepted, 20);

    note("proxy: a packet over 512 bytes gets no answer and sends nothing");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    #(5_000);
    make_payload(8, payload);
    host_send_out(0, 7'd70, 4'd4, payload, 0, accepted, 20);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    #(5_000);
    host0.ping_transaction(7'd70, 4'd4, answer);
    if (answer != host0.ANSWER_ACK)
      fail($sformatf("PING before the long packet got %s", host0.answer_name(answer)));
    begin
      int delivered;
      delivered = out_delivered_count[0];
      make_payload(516, payload);
      host0.out_transaction(PID_OUT, 7'd70, 4'd4, host0.host_toggle[host0.context_key(7'd70, 4'd4, 0)], payload, 0,
                            answer);
      if (answer != host0.ANSWER_NONE)
        fail($sformatf("OUT of 516 bytes got %s", host0.answer_name(answer)));
      #(5_000);
      if (out_delivered_count[0] != delivered)
        fail("OUT of 516 bytes reached the far end");
    end
    wait_quiet(3.0 * timeout_ns + 20_000.0);

    // The proxy allocates a context for every new token, and refuses tokens once all are
    // in use. The count comes from CONTEXT_OVERFLOW, since the bench does not read parameters.
    note("proxy: every context in use");
    begin
      logic [31:0] base;
      int          limit;
      ahb.read(REG_CONTEXT_OVERFLOW, base);
      limit = -1;
      for (int k = 0; k < 34 && !failed && limit < 0; k++) begin
        host_in_token(1, 7'(80 + k / 16), 4'(k % 16), answer);
        if (answer != host1.ANSWER_NAK)
          fail($sformatf("IN to a new context with no data got %s", host1.answer_name(answer)));
        #(200);
        ahb.read(REG_CONTEXT_OVERFLOW, value);
        if (value != base)
          limit = k;
      end
      note($sformatf("port 1 has %0d endpoint contexts", limit));
      if (limit != EP_CONTEXTS)
        fail($sformatf("port 1 refused its first token after %0d contexts, built with %0d", limit, EP_CONTEXTS));
      host_in_token(1, 7'd90, 4'd1, answer);
      #(200);
      ahb.read(REG_CONTEXT_OVERFLOW, value);
      if (value != base + 2)
        fail($sformatf("CONTEXT_OVERFLOW counted %0d refused tokens, expected 2", value - base));
      host_in_token(1, 7'd80, 4'd0, answer);
      #(200);
      ahb.read(REG_CONTEXT_OVERFLOW, value);
      if (value != base + 2)
        fail("a token to an existing context was counted as refused");
    end

    // utmi_rst_n frees every context, and must not show in CONTEXT_OVERFLOW
    note("proxy: utmi_rst_n clears the contexts and no overflow is counted");
    ahb.write(REG_CONTEXT_OVERFLOW, 0);
    pulse_reset("utmi", 100.0);
    #(2_000);
    expect_register(REG_CONTEXT_OVERFLOW, 0, "CONTEXT_OVERFLOW after utmi_rst_n");
    host_in_token(1, 7'd90, 4'd2, answer);
    if (answer != host1.ANSWER_NAK)
      fail($sformatf("IN to a new context after utmi_rst_n got %s", host1.answer_name(answer)));
    #(200);
    expect_register(REG_CONTEXT_OVERFLOW, 0, "CONTEXT_OVERFLOW after a token to a free context");

    if (!failed)
      proxy_disabled_reset();
    if (!failed)
      proxy_context_overflow();
    if (!failed)
      proxy_register_errors();
    if (!failed)
      proxy_defect_steps();
    if (!failed)
      proxy_set_interface_others();
    if (!failed)
      proxy_control_write_steps();
    if (!failed)
      proxy_interface_repeat_all();
    if (!failed)
      proxy_second_configuration_all();
    if (!failed)
      proxy_setup_table();
    if (!failed)
      proxy_stale_control();
    if (!failed)
      proxy_stale_endpoint_pair_all();
    if (!failed)
      proxy_repeat_all(0);
    if (!failed)
      proxy_repeat_all(1);
    if (!failed)
      proxy_repeat_all(2);
    if (!failed)
      proxy_other_speed_all();
    if (!failed)
      proxy_configurations_all(0);
    if (!failed)
      proxy_configurations_all(1);
    if (!failed)
      proxy_configurations_all(2);
  endtask

  // With ENABLE low a tunnel drops every new OUT packet, so none of them takes a place in its
  // frame table. A utmi_rst_n then gives each proxy back every credit that the far end granted,
  // and a new packet must be accepted. The dropped packets never reach the far end.
  task automatic proxy_disabled_reset();
    logic [7:0] payload[$];
    int         resyncs_before;
    note("proxy: OUT packets with the tunnels disabled, then utmi_rst_n");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    ahb.write(REG_CTRL, 32'h0000_0000);
    #(1_000);
    for (int t = 0; t < 4; t++)
      far[t].answer_due_ns = -1.0;
    make_payload(32, payload);
    fork
      disabled_out(0, 7'd96, 3, payload);
      disabled_out(1, 7'd96, 3, payload);
      disabled_out(2, 7'd96, 3, payload);
      disabled_out(3, 7'd96, 3, payload);
    join
    #(2_000);
    pulse_reset("utmi", 100.0);
    #(NOTICE_BOUND_NS + 1_000.0);
    fork
      disabled_out(0, 7'd97, 1, payload);
      disabled_out(1, 7'd97, 1, payload);
      disabled_out(2, 7'd97, 1, payload);
      disabled_out(3, 7'd97, 1, payload);
    join
    #(2_000);

    resyncs_before = resyncs_min();
    relaxed_until_ns = $realtime + 3.0 * timeout_ns + 30_000.0;
    ahb.write(REG_CTRL, 32'h0000_0001);
    our_tunnels_restart($realtime);
    for (int t = 0; t < 4; t++) begin
      far[t].start_resync($realtime);
      far[t].expect_resync = 1;
    end
    wait_tunnels_up(resyncs_before);
    while (relaxed($realtime) && !failed)
      #500;
    fork
      out_packets(0, 7'd98, 2, 32, 2);
      out_packets(1, 7'd98, 2, 32, 2);
      out_packets(2, 7'd98, 2, 32, 2);
      out_packets(3, 7'd98, 2, 32, 2);
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
  endtask

  // A host that addresses more endpoints than the proxy has contexts. With every context in
  // use, a token that misses is refused (NAK, no answer for a SETUP) and counted in
  // CONTEXT_OVERFLOW, and the endpoints that hold a context go on working. Every port fills its
  // contexts at once, and then the ports refuse their tokens one after the other, so that the
  // count shows each proxy's own.
  task automatic proxy_context_overflow();
    logic [31:0] base;
    note("proxy: a host addresses more endpoints than there are contexts, on every port");
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
    ahb.read(REG_CONTEXT_OVERFLOW, base);
    fork
      contexts_fill(0);
      contexts_fill(1);
      contexts_fill(2);
      contexts_fill(3);
    join
    #(200);
    expect_register(REG_CONTEXT_OVERFLOW, base, "CONTEXT_OVERFLOW with every context just taken");
    for (int p = 0; p < 4 && !failed; p++) begin
      contexts_refused(p);
      #(200);
      expect_register(REG_CONTEXT_OVERFLOW, base + 4 * (p + 1),
                      $sformatf("CONTEXT_OVERFLOW after four refused tokens on port %0d", p));
    end

    // the refused OUT packets never reach the far end
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    fork
      contexts_held(0);
      contexts_held(1);
      contexts_held(2);
      contexts_held(3);
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    expect_register(REG_CONTEXT_OVERFLOW, base + 16, "CONTEXT_OVERFLOW after traffic on the held contexts");
  endtask

  // every context of the port taken, half by OUT packets and half by IN tokens
  task automatic contexts_fill(int port);
    logic [7:0] payload[$];
    int         answer;
    bit         accepted;
    for (int k = 0; k < EP_CONTEXTS / 2 && !failed; k++) begin
      make_payload(32, payload);
      host_send_out(port, 7'd60, 4'(1 + k), payload, 0, accepted, 40);
      if (!accepted)
        fail($sformatf("port %0d OUT to endpoint %0d not accepted with contexts free", port, 1 + k));
    end
    for (int k = 0; k < EP_CONTEXTS / 2 && !failed; k++) begin
      host_in_token(port, 7'd61, 4'(1 + k), answer);
      if (answer != host0.ANSWER_NAK)
        fail($sformatf("port %0d IN to endpoint %0d with no data got %s", port, 1 + k, host0.answer_name(answer)));
    end
  endtask

  // one token of each kind to an endpoint without a context
  task automatic contexts_refused(int port);
    logic [7:0] payload[$];
    int         answer;
    make_payload(8, payload);
    host_in_token(port, 7'd62, 4'd1, answer);
    if (answer != host0.ANSWER_NAK)
      fail($sformatf("port %0d IN with every context in use got %s", port, host0.answer_name(answer)));
    host_out_once(port, PID_OUT, 7'd62, 4'd2, payload, answer);
    if (answer != host0.ANSWER_NAK)
      fail($sformatf("port %0d OUT with every context in use got %s", port, host0.answer_name(answer)));
    host_ping(port, 7'd62, 4'd3, answer);
    if (answer != host0.ANSWER_NAK)
      fail($sformatf("port %0d PING with every context in use got %s", port, host0.answer_name(answer)));
    host_out_once(port, PID_SETUP, 7'd63, 4'd0, payload, answer);
    if (answer != host0.ANSWER_NONE)
      fail($sformatf("port %0d SETUP with every context in use got %s", port, host0.answer_name(answer)));
  endtask

  task automatic contexts_held(int port);
    logic [7:0] payload[$];
    bit         accepted;
    make_payload(48, payload);
    host_send_out(port, 7'd60, 4'd1, payload, 0, accepted, 40);
    if (!accepted)
      fail($sformatf("port %0d OUT to an endpoint that holds a context not accepted with every context in use", port));
    queue_in(port, 7'd61, 4'd1, 64);
    in_packets(port, 7'd61, 4'd1, 1);
  endtask

  // OUT packets to fresh endpoints of one address, each of which must be accepted
  task automatic disabled_out(int port, logic [6:0] address, int count, logic [7:0] payload[$]);
    int answer;
    for (int k = 0; k < count && !failed; k++) begin
      case (port)
        0: host0.out_transaction(PID_OUT, address, 4'(1 + k), 1'b0, payload, 0, answer);
        1: host1.out_transaction(PID_OUT, address, 4'(1 + k), 1'b0, payload, 0, answer);
        2: host2.out_transaction(PID_OUT, address, 4'(1 + k), 1'b0, payload, 0, answer);
        default: host3.out_transaction(PID_OUT, address, 4'(1 + k), 1'b0, payload, 0, answer);
      endcase
      if (answer != host0.ANSWER_NYET)
        fail($sformatf("port %0d OUT %0d of %0d with the tunnels disabled got %s, expected NYET", port, k + 1,
                       count, host0.answer_name(answer)));
    end
  endtask

  // Word transfers to the map only: a byte or halfword access, an unaligned address and an
  // address past the map get the two-cycle ERROR and change nothing.
  task automatic proxy_register_errors();
    logic [31:0] rdata[$];
    bit          error[$];
    int          waits[$];
    note("proxy: register accesses answered with ERROR");
    ahb.write(REG_DRR_QUANTUM, 32'h0000_0040);
    ahb.run({REG_DRR_QUANTUM, REG_DRR_QUANTUM, 12'h00D, 12'h038, 12'hFFC, REG_DRR_QUANTUM},
            {1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0},
            {3'd0, 3'd1, 3'd2, 3'd2, 3'd2, 3'd2},
            {32'h0000_0011, 32'h0000_0022, 32'h0000_0033, 32'h0000_0044, 32'h0, 32'h0},
            rdata, error, waits);
    for (int i = 0; i < 5; i++)
      if (!error[i])
        fail($sformatf("AHB access %0d of the error set answered OKAY", i));
    if (error[5])
      fail("AHB word read of DRR_QUANTUM answered ERROR");
    if (rdata[5] != 32'h0000_0040)
      fail($sformatf("DRR_QUANTUM reads %08x after refused writes, expected 00000040", rdata[5]));
    ahb.write(REG_DRR_QUANTUM, 32'h0000_0086);
  endtask


  // The host sends a new token instead of its ACK after IN data.
  task automatic in_transaction_new_token(int port);
    int answer;
    host0.ping_transaction(7'd70, 4'd1, answer);
  endtask

  // Per-port access to the host models for the steps below

  task automatic host_take_damaged(int port, logic [6:0] address, logic [3:0] endpoint, output bit got);
    logic [7:0] payload[$];
    case (port)
      0: host0.receive_in(address, endpoint, 400, got, payload, 1, 1);
      1: host1.receive_in(address, endpoint, 400, got, payload, 1, 1);
      2: host2.receive_in(address, endpoint, 400, got, payload, 1, 1);
      default: host3.receive_in(address, endpoint, 400, got, payload, 1, 1);
    endcase
    if (!got && !failed)
      fail($sformatf("port %0d IN data for address %0d endpoint %0d never arrived", port, address, endpoint));
  endtask

  // one data packet after the token (DATA0 unless toggle is set), with the proxy's answer
  task automatic host_out_once(int port, logic [7:0] pid, logic [6:0] address, logic [3:0] endpoint,
                               logic [7:0] payload[$], output int answer, input bit toggle = 1'b0);
    case (port)
      0: host0.out_transaction(pid, address, endpoint, toggle, payload, 0, answer);
      1: host1.out_transaction(pid, address, endpoint, toggle, payload, 0, answer);
      2: host2.out_transaction(pid, address, endpoint, toggle, payload, 0, answer);
      default: host3.out_transaction(pid, address, endpoint, toggle, payload, 0, answer);
    endcase
  endtask

  task automatic host_ping(int port, logic [6:0] address, logic [3:0] endpoint, output int answer);
    case (port)
      0: host0.ping_transaction(address, endpoint, answer);
      1: host1.ping_transaction(address, endpoint, answer);
      2: host2.ping_transaction(address, endpoint, answer);
      default: host3.ping_transaction(address, endpoint, answer);
    endcase
  endtask

  task automatic host_link(int port, string action, real argument, output string error);
    case (port)
      0: case (action)
           "reset":    host0.bus_reset(argument, error);
           "reset_hs": host0.bus_reset_from_high_speed(argument, error);
           "suspend":  host0.expect_suspend(error);
           default:    host0.resume(argument, error);
         endcase
      1: case (action)
           "reset":    host1.bus_reset(argument, error);
           "reset_hs": host1.bus_reset_from_high_speed(argument, error);
           "suspend":  host1.expect_suspend(error);
           default:    host1.resume(argument, error);
         endcase
      2: case (action)
           "reset":    host2.bus_reset(argument, error);
           "reset_hs": host2.bus_reset_from_high_speed(argument, error);
           "suspend":  host2.expect_suspend(error);
           default:    host2.resume(argument, error);
         endcase
      default: case (action)
           "reset":    host3.bus_reset(argument, error);
           "reset_hs": host3.bus_reset_from_high_speed(argument, error);
           "suspend":  host3.expect_suspend(error);
           default:    host3.resume(argument, error);
         endcase
    endcase
    if (error != "" && !failed)
      fail($sformatf("port %0d %s: %s", port, action, error));
  endtask

  function automatic void host_min_gap(int port, int cycles);
    case (port)
      0: host0.min_gap = cycles;
      1: host1.min_gap = cycles;
      2: host2.min_gap = cycles;
      default: host3.min_gap = cycles;
    endcase
  endfunction

  function automatic string host_controls(int port, output bit full_speed, output bit high_speed);
    case (port)
      0: begin full_speed = host0.full_speed(); high_speed = host0.high_speed(); return host0.controls(); end
      1: begin full_speed = host1.full_speed(); high_speed = host1.high_speed(); return host1.controls(); end
      2: begin full_speed = host2.full_speed(); high_speed = host2.high_speed(); return host2.controls(); end
      default: begin full_speed = host3.full_speed(); high_speed = host3.high_speed(); return host3.controls(); end
    endcase
  endfunction

  // end of the host's last packet on the port
  function automatic real host_idle_since(int port);
    case (port)
      0: return host0.packet_end_ns;
      1: return host1.packet_end_ns;
      2: return host2.packet_end_ns;
      default: return host3.packet_end_ns;
    endcase
  endfunction

  // until every packet that the proxy accepted has reached the far end
  task automatic wait_delivered(int port, string what);
    real start;
    start = $realtime;
    while (out_required(port) != 0 && !failed) begin
      if ($realtime - start > 3.0 * timeout_ns + 20_000.0) begin
        fail($sformatf("port %0d %s never reached the far end", port, what));
        return;
      end
      #100;
    end
  endtask

  // SETUP, its acknowledgment, and the far device's zero-length status packet
  task automatic control_no_data(int port, logic [6:0] address, logic [3:0] endpoint, logic [7:0] request[$]);
    bit accepted;
    host_send_out(port, address, endpoint, request, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d SETUP to address %0d not accepted", port, address));
    wait_delivered(port, "SETUP");
    queue_in(port, address, endpoint, 0);
    in_packets(port, address, endpoint, 1, 400);
    // the proxy applies the request with the SETUP's acknowledgment, which has reached it
    // once the status packet has
    #(NOTICE_BOUND_NS + 1_000.0);
  endtask

  task automatic bulk_out(int port, logic [6:0] address, logic [3:0] endpoint);
    logic [7:0] payload[$];
    bit         accepted;
    int         delivered;
    delivered = out_delivered_count[port];
    make_payload(24 + $urandom_range(40), payload);
    host_send_out(port, address, endpoint, payload, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d OUT to address %0d endpoint %0d not taken as new data", port, address, endpoint));
    wait_port_quiet(port, 3.0 * timeout_ns + 20_000.0);
    if (out_delivered_count[port] != delivered + 1 && !failed)
      fail($sformatf("port %0d OUT to address %0d endpoint %0d not delivered", port, address, endpoint));
  endtask

  task automatic bulk_in(int port, logic [6:0] address, logic [3:0] endpoint);
    queue_in(port, address, endpoint, 16 + $urandom_range(48));
    in_packets(port, address, endpoint, 1);
  endtask

  // Standard requests reinitialize toggles: after each one the host sends DATA0 on the OUT
  // endpoint and expects DATA0 on the IN endpoint, and the data must be delivered.
  task automatic proxy_clear_halt(int port);
    logic [6:0] address;
    address = 7'd111;
    note($sformatf("proxy: ClearFeature(ENDPOINT_HALT) on port %0d", port));
    bulk_out(port, address, 4'd1);
    bulk_in(port, address, 4'd2);
    control_no_data(port, address, 4'd0, '{8'h02, 8'h01, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00});
    bulk_out(port, address, 4'd1);
    control_no_data(port, address, 4'd0, '{8'h02, 8'h01, 8'h00, 8'h00, 8'h82, 8'h00, 8'h00, 8'h00});
    bulk_in(port, address, 4'd2);
  endtask

  task automatic proxy_set_configuration(int port);
    logic [6:0] address;
    address = 7'd112;
    note($sformatf("proxy: SetConfiguration on port %0d", port));
    bulk_out(port, address, 4'd1);
    bulk_in(port, address, 4'd2);
    control_no_data(port, address, 4'd0, '{8'h00, 8'h09, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    bulk_out(port, address, 4'd1);
    bulk_in(port, address, 4'd2);
  endtask

  // Interface 0 holds OUT 1 and IN 2, interface 1 OUT 3 and IN 4, all four at DATA1. After
  // SetInterface on interface 0 the host starts 1 and 2 at DATA0 and goes on with DATA1 on 3 and
  // 4. The proxy cannot tell the interfaces apart, so it must take the next packet on each OUT
  // endpoint whatever its toggle and send the toggle of the far device on each IN endpoint.
  task automatic proxy_set_interface(int port);
    logic [6:0] address;
    address = 7'd113;
    note($sformatf("proxy: SetInterface on port %0d", port));
    far[port].interface_endpoints[int'(address) * 256] = 32'h0000_0006;
    far[port].interface_endpoints[int'(address) * 256 + 1] = 32'h0000_0018;
    bulk_out(port, address, 4'd1);
    bulk_in(port, address, 4'd2);
    bulk_out(port, address, 4'd3);
    bulk_in(port, address, 4'd4);
    control_no_data(port, address, 4'd0, '{8'h01, 8'h0B, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    for (int k = 0; k < 2 && !failed; k++) begin
      bulk_out(port, address, 4'd1);
      bulk_out(port, address, 4'd3);
      bulk_in(port, address, 4'd2);
      bulk_in(port, address, 4'd4);
    end
  endtask

  // The host takes IN data A but its ACK reaches the proxy damaged, and then the far end
  // restarts the tunnel. New data B sent after the restart must reach the host, after the
  // repeat of A that the host drops.
  task automatic proxy_damaged_ack_restart(int port);
    logic [6:0] address;
    bit         got;
    real        start;
    address = 7'd114;
    note($sformatf("proxy: damaged host ACK, then a RESYNC from the far end on port %0d", port));
    queue_in(port, address, 4'd1, 48);
    host_take_damaged(port, address, 4'd1, got);
    if (failed) return;
    #(2_000);
    far[port].start_resync($realtime);
    tunnel_flushed(port, $realtime);
    wait_far_up(3.0 * timeout_ns + 20_000.0);
    queue_in(port, address, 4'd1, 60);
    start = $realtime;
    while ((far[port].in_backlog() != 0) && !failed) begin
      if ($realtime - start > 3.0 * timeout_ns + 20_000.0) begin
        fail($sformatf("tunnel %0d did not take IN data after the restart", port));
        return;
      end
      #200;
    end
    in_packets(port, address, 4'd1, 1, 400);
  endtask

  // A first control transfer on endpoint 3: the data stage and the status packet of a
  // no-data transfer both start with DATA1.
  task automatic proxy_control_endpoint3(int port);
    logic [7:0] empty[$];
    bit         accepted;
    note($sformatf("proxy: control transfers on endpoint 3 on port %0d", port));
    host_send_out(port, 7'd115, 4'd3, '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h12, 8'h00}, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d SETUP to endpoint 3 not accepted", port));
    wait_delivered(port, "SETUP to endpoint 3");
    queue_in(port, 7'd115, 4'd3, 18);
    in_packets(port, 7'd115, 4'd3, 1, 400);
    host_send_out(port, 7'd115, 4'd3, empty, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d status stage on endpoint 3 not accepted", port));
    control_no_data(port, 7'd116, 4'd3, '{8'h40, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
  endtask

  // The far device builds its answer to a first SETUP before the second SETUP reaches the far
  // end, so the frame's H3 shows an acknowledgment count short of the second SETUP, while its H1
  // acknowledges it. The answer must never reach the host, which gets the answer to the second.
  task automatic proxy_stale_answer(int port);
    logic [6:0] address;
    logic [7:0] empty[$];
    link_frame  stale;
    bit         accepted;
    int         answer;
    int         built;
    address = 7'd117;
    note($sformatf("proxy: stale answer to an abandoned SETUP on port %0d", port));
    host_send_out(port, address, 4'd0, '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h40, 8'h00}, 1, accepted, 20);
    wait_delivered(port, "first SETUP");
    for (int k = 0; k < 3 && !failed; k++) begin
      host_in_token(port, address, 4'd0, answer);
      if (answer != host0.ANSWER_NAK)
        fail($sformatf("port %0d IN before the answer got %s", port, host0.answer_name(answer)));
    end
    built = int'(far[port].rx_expected);
    host_send_out(port, address, 4'd0, '{8'h80, 8'h06, 8'h00, 8'h02, 8'h00, 8'h00, 8'h40, 8'h00}, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d second SETUP not accepted", port));
    wait_delivered(port, "second SETUP");
    stale = in_frame(port, address, 4'd0, 64);
    stale.built_ack = built;
    far[port].queue_in_toggle(stale, 1'b1);
    queue_in(port, address, 4'd0, 64);
    in_packets(port, address, 4'd0, 1, 400);
    host_send_out(port, address, 4'd0, empty, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d status stage after the stale answer not accepted", port));
  endtask

  // until the proxy surely holds a far-end credit of the class
  task automatic wait_credit(int port, int cls);
    real start;
    start = $realtime;
    while (credit_sure(port, cls, $realtime) <= 0 && !failed)
      if ($realtime - start > 3.0 * timeout_ns + 20_000.0) begin
        fail($sformatf("port %0d holds no far-end credit of class %0d", port, cls));
        return;
      end
      else
        #200;
  endtask

  // The answer to a first SETUP leaves the far end before the second SETUP reaches it, because
  // our first frame with that SETUP is lost, so the answer acknowledges only the first SETUP. It
  // must be dropped and its credit granted back, and after our replay of the second SETUP the
  // host gets the answer to that one. When replayed is set, the answer itself is lost once instead
  // and the far end replays it after it has taken the second SETUP, so the replay acknowledges the
  // second SETUP and only its H3 shows that it is stale.
  task automatic proxy_stale_answer_lost(int port, logic [6:0] address, bit replayed);
    logic [7:0] empty[$];
    link_frame  stale;
    bit         accepted;
    int         answer;
    int         replays;
    int         taken;
    bit         got;
    real        far_timeout;
    real        start;
    if (replayed)
      note($sformatf("proxy: stale answer to an abandoned SETUP, lost once and replayed, on port %0d", port));
    else
      note($sformatf("proxy: stale answer to an abandoned SETUP, second SETUP lost once, on port %0d", port));
    host_send_out(port, address, 4'd0, '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h40, 8'h00}, 1, accepted, 20);
    wait_delivered(port, "first SETUP");
    for (int k = 0; k < 3 && !failed; k++) begin
      host_in_token(port, address, 4'd0, answer);
      if (answer != host0.ANSWER_NAK)
        fail($sformatf("port %0d IN before the answer got %s", port, host0.answer_name(answer)));
    end
    if (failed) return;

    // The far zone's own replay timeout is made long enough for the second SETUP to arrive first.
    far_timeout = far[port].timeout_ns;
    if (replayed) begin
      far[port].timeout_ns = 40_000.0;
      far_side.drop_theirs_type[port] = FRAME_DATA;
      far_side.drop_theirs[port]      = 1;
      stale = in_frame(port, address, 4'd0, 64);
      far[port].queue_in_toggle(stale, 1'b1);
      start = $realtime;
      while (far_side.drop_theirs[port] != 0 && !failed && $realtime - start < 20_000.0)
        #100;
      if (far_side.drop_theirs[port] != 0)
        fail($sformatf("far tunnel %0d never sent the answer to the first SETUP", port));
      far_side.drop_theirs_type[port] = 0;
      replays = far[port].replays_sent;
    end
    else begin
      far_side.drop_ours_type[port] = FRAME_DATA;
      far_side.drop_ours[port]      = 1;
    end
    host_send_out(port, address, 4'd0, '{8'h80, 8'h06, 8'h00, 8'h02, 8'h00, 8'h00, 8'h40, 8'h00}, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d second SETUP not accepted", port));
    if (!replayed) begin
      start = $realtime;
      while (far_side.drop_ours[port] != 0 && !failed && $realtime - start < 20_000.0)
        #100;
      if (far_side.drop_ours[port] != 0)
        fail($sformatf("tunnel %0d sent no frame with the second SETUP", port));
      far_side.drop_ours_type[port] = 0;
      #(SETUP_NUMBERED_NS);
      stale = in_frame(port, address, 4'd0, 64);
      taken = far[port].data_accepted;
      far[port].queue_in_toggle(stale, 1'b1);
      start = $realtime;
      while (far[port].todo[CLASS_EP0].size() != 0 && !failed && $realtime - start < 20_000.0)
        #100;
      if (far[port].todo[CLASS_EP0].size() != 0 || far[port].data_accepted != taken)
        fail($sformatf("far tunnel %0d did not send the answer before our replay of the second SETUP", port));
    end
    else begin
      wait_delivered(port, "second SETUP");
      if (far[port].replays_sent != replays && !failed)
        fail($sformatf("far tunnel %0d replayed before the second SETUP arrived", port));
    end
    if (failed) return;

    // Our tunnel takes the stale answer on the link and grants its slot again at once. The host
    // polls meanwhile and must get NAK.
    far_gone(port, "the stale answer");
    host_receive_in(port, address, 4'd0, 20, got);
    if (got && !failed)
      fail($sformatf("port %0d IN data before the answer to the second SETUP was sent", port));
    wait_far_credit(port, CLASS_EP0);
    far[port].timeout_ns = far_timeout;
    wait_delivered(port, "second SETUP");
    queue_in(port, address, 4'd0, 64);
    in_packets(port, address, 4'd0, 1, 400);
    host_send_out(port, address, 4'd0, empty, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d status stage after the stale answer not accepted", port));
  endtask

  // until the far end has sent every IN frame that it holds and our tunnel has acknowledged it
  task automatic far_gone(int port, string what);
    real start;
    start = $realtime;
    while (far[port].in_backlog() != 0 && !failed)
      if ($realtime - start > 3.0 * timeout_ns + 60_000.0) begin
        fail($sformatf("tunnel %0d never acknowledged %s", port, what));
        return;
      end
      else
        #200;
  endtask

  // until the far end holds a credit of the class from our tunnel
  task automatic wait_far_credit(int port, int cls);
    real start;
    start = $realtime;
    while (distance(far[port].peer_credit[cls], 8'(far[port].used[cls])) <= 0 && !failed)
      if ($realtime - start > 10_000.0) begin
        fail($sformatf("tunnel %0d granted no credit of class %0d within 10 us of the stale answer", port, cls));
        return;
      end
      else
        #200;
  endtask

  // Device A's data is taken with a damaged ACK, and the status stage's OUT must free slot 0,
  // so that a control read to device B completes.
  task automatic proxy_status_frees_slot(int port);
    logic [7:0] setup_bytes[$];
    logic [7:0] empty[$];
    bit         accepted;
    bit         got;
    note($sformatf("proxy: status stage after a damaged ACK, then another device on port %0d", port));
    setup_bytes = '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h12, 8'h00};
    host_send_out(port, 7'd118, 4'd0, setup_bytes, 1, accepted, 20);
    wait_delivered(port, "SETUP to device A");
    queue_in(port, 7'd118, 4'd0, 18);
    host_take_damaged(port, 7'd118, 4'd0, got);
    host_send_out(port, 7'd118, 4'd0, empty, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d status stage to device A not accepted", port));
    // The far device takes the status packet, and B's SETUP waits for the credit that it grants,
    // so that only slot 0 can hold B's answer back.
    wait_delivered(port, "status stage to device A");
    wait_credit(port, CLASS_EP0);
    host_send_out(port, 7'd119, 4'd0, setup_bytes, 1, accepted, 20);
    wait_delivered(port, "SETUP to device B");
    queue_in(port, 7'd119, 4'd0, 18);
    in_packets(port, 7'd119, 4'd0, 1, 400);
    host_send_out(port, 7'd119, 4'd0, empty, 0, accepted, 40);
  endtask

  // a utmi_rst_n first, since the steps before have used up the contexts of port 2
  task automatic proxy_defect_steps();
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
    fork
      begin
        proxy_clear_halt(0);
        if (!failed) proxy_status_frees_slot(0);
      end
      begin
        proxy_set_configuration(1);
        if (!failed) proxy_control_endpoint3(1);
      end
      begin
        proxy_set_interface(2);
        if (!failed) proxy_stale_answer(2);
      end
      begin
        proxy_damaged_ack_restart(3);
        if (!failed) proxy_stale_answer_lost(3, 7'd120, 0);
        if (!failed) proxy_stale_answer_lost(3, 7'd120, 1);
      end
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
  endtask

  // A control write whose NYET reaches the host damaged. The host sends the same DATA1 packet
  // again once the far device's status packet is in slot 0, after a PING when ping is set. The
  // proxy must answer both with ACK, drop the repeat and keep the status packet, so the first IN
  // of the status stage gets it.
  task automatic proxy_control_write_repeat(int port, bit ping);
    logic [6:0] address;
    logic [7:0] payload[$];
    bit         accepted;
    bit         got;
    int         answer;
    address = 7'd127;
    note($sformatf("proxy: control write with its data packet repeated on port %0d", port));
    host_send_out(port, address, 4'd0, '{8'h40, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h10, 8'h00}, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d SETUP of the control write not accepted", port));
    wait_delivered(port, "SETUP of the control write");
    wait_credit(port, CLASS_EP0);
    make_payload(16, payload);
    host_send_out(port, address, 4'd0, payload, 0, accepted);
    if (!accepted && !failed)
      fail($sformatf("port %0d data stage of the control write not accepted", port));
    wait_delivered(port, "data stage of the control write");
    queue_in(port, address, 4'd0, 0);
    far_gone(port, "the status packet");
    #(NOTICE_BOUND_NS);
    if (failed) return;

    if (ping) begin
      wait_credit(port, CLASS_EP0);
      host_ping(port, address, 4'd0, answer);
      if (answer != host0.ANSWER_ACK)
        fail($sformatf("port %0d PING in the control write's data stage got %s", port, host0.answer_name(answer)));
    end
    host_out_once(port, PID_OUT, address, 4'd0, payload, answer, 1'b1);
    if (answer != host0.ANSWER_ACK)
      fail($sformatf("port %0d repeated DATA1 of the control write got %s", port, host0.answer_name(answer)));
    host_receive_in(port, address, 4'd0, 1, got);
    if (!got && !failed)
      fail($sformatf("port %0d first IN of the control write's status stage got no data", port));
  endtask

  // a utmi_rst_n first, for the contexts
  task automatic proxy_control_write_steps();
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
    fork
      proxy_control_write_repeat(0, 0);
      proxy_control_write_repeat(1, 1);
      proxy_control_write_repeat(2, 0);
      proxy_control_write_repeat(3, 1);
    join
  endtask

  // Each proxy decodes the requests of its own port, so SetInterface runs on the three ports
  // that did not have it above.
  task automatic proxy_set_interface_others();
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
    fork
      proxy_set_interface(0);
      proxy_set_interface(1);
      proxy_set_interface(3);
    join
  endtask

  // Configuration descriptor of a device with two interfaces. Interface 0 has OUT 1 and IN 1 in
  // both its alternate settings, and interface 1 has OUT 2 and IN 2. A 5-byte class descriptor
  // follows the first interface descriptor. At 83 bytes it takes two packets, the interface
  // descriptor of interface 1 is split between them and the endpoint descriptor of OUT 2 is in the
  // second.
  function automatic void two_interface_descriptor(ref logic [7:0] bytes[$]);
    bytes = '{8'h09, 8'h02, 8'h53, 8'h00, 8'h02, 8'h01, 8'h00, 8'h80, 8'h32,
              8'h09, 8'h04, 8'h00, 8'h00, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h05, 8'h24, 8'h00, 8'h10, 8'h01,
              8'h07, 8'h05, 8'h01, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'h81, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h09, 8'h04, 8'h00, 8'h01, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h07, 8'h05, 8'h01, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'h81, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h09, 8'h04, 8'h01, 8'h00, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h07, 8'h05, 8'h02, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'h82, 8'h02, 8'h00, 8'h02, 8'h00};
  endfunction

  function automatic void host_describe(int port, logic [6:0] address, logic [7:0] bytes[$]);
    case (port)
      0: host0.describe(address, bytes);
      1: host1.describe(address, bytes);
      2: host2.describe(address, bytes);
      default: host3.describe(address, bytes);
    endcase
  endfunction

  function automatic void host_toggle_set(int port, logic [6:0] address, logic [3:0] endpoint, bit toggle);
    case (port)
      0: host0.host_toggle[host0.context_key(address, endpoint, 0)] = toggle;
      1: host1.host_toggle[host1.context_key(address, endpoint, 0)] = toggle;
      2: host2.host_toggle[host2.context_key(address, endpoint, 0)] = toggle;
      default: host3.host_toggle[host3.context_key(address, endpoint, 0)] = toggle;
    endcase
  endfunction

  // GetDescriptor with its data packets and the status stage, for CONFIGURATION unless another
  // descriptor type is given. The host leaves the first data packet unacknowledged once, so the
  // proxy sends it a second time. With a length below the descriptor's, the device sends only
  // that many bytes.
  task automatic control_read_descriptor(int port, logic [6:0] address, logic [7:0] descriptor[$],
                                         input logic [7:0] index = 8'd0, input logic [7:0] length = 8'hFF,
                                         input logic [7:0] descriptor_type = 8'h02);
    logic [7:0] setup_bytes[$];
    logic [7:0] payload[$];
    bit         accepted;
    bit         got;
    setup_bytes = '{8'h80, 8'h06, index, descriptor_type, 8'h00, 8'h00, length, 8'h00};
    while (descriptor.size() > int'(length))
      void'(descriptor.pop_back());
    host_send_out(port, address, 4'd0, setup_bytes, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d GetDescriptor to address %0d not accepted", port, address));
    wait_delivered(port, "GetDescriptor");
    for (int start = 0; start < descriptor.size(); start += 64) begin
      payload = descriptor[start : (start + 63 < descriptor.size() ? start + 63 : descriptor.size() - 1)];
      far[port].queue_in(in_frame_bytes(port, address, 4'd0, payload));
    end
    host_receive_in(port, address, 4'd0, 400, got, 0);
    in_packets(port, address, 4'd0, (descriptor.size() + 63) / 64, 400);
    payload.delete();
    host_send_out(port, address, 4'd0, payload, 0, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d status stage of GetDescriptor to address %0d not accepted", port, address));
    wait_port_quiet(port, 3.0 * timeout_ns + 20_000.0);
  endtask

  // The proxy has read the configuration descriptor, so SetInterface on interface 0 must leave
  // endpoint 2 of interface 1 alone. The NYET of an OUT on 2 is lost, and the host sends the
  // packet again with DATA0 after the request. The proxy must answer ACK and drop it, and OUT 1
  // must start again at DATA0.
  task automatic proxy_interface_repeat(int port);
    logic [6:0] address;
    logic [7:0] descriptor[$];
    logic [7:0] payload[$];
    bit         accepted;
    int         delivered;
    address = 7'd99;
    note($sformatf("proxy: repeated OUT on another interface after SetInterface on port %0d", port));
    far[port].interface_endpoints[int'(address) * 256] = 32'h0000_0002;
    far[port].interface_endpoints[int'(address) * 256 + 1] = 32'h0000_0004;
    two_interface_descriptor(descriptor);
    control_read_descriptor(port, address, descriptor);
    host_describe(port, address, descriptor);
    control_no_data(port, address, 4'd0, '{8'h00, 8'h09, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    bulk_out(port, address, 4'd1);

    make_payload(32, payload);
    host_send_out(port, address, 4'd2, payload, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d first OUT to address %0d endpoint 2 not accepted", port, address));
    wait_port_quiet(port, 3.0 * timeout_ns + 20_000.0);
    host_toggle_set(port, address, 4'd2, 1'b0);

    control_no_data(port, address, 4'd0, '{8'h01, 8'h0B, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    delivered = out_delivered_count[port];
    host_send_out(port, address, 4'd2, payload, 0, accepted, 40);
    if (accepted && !failed)
      fail($sformatf("port %0d repeated OUT to address %0d endpoint 2 taken as new data", port, address));
    wait_port_quiet(port, 3.0 * timeout_ns + 20_000.0);
    if (out_delivered_count[port] != delivered && !failed)
      fail($sformatf("port %0d repeated OUT to address %0d endpoint 2 reached the far end", port, address));

    bulk_out(port, address, 4'd1);
    bulk_out(port, address, 4'd2);
  endtask

  task automatic proxy_interface_repeat_all();
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
    fork
      proxy_interface_repeat(0);
      proxy_interface_repeat(1);
      proxy_interface_repeat(2);
      proxy_interface_repeat(3);
    join
  endtask

  // Configuration 2 of the same device, in one packet: a single interface 0 with OUT 1, IN 1,
  // OUT 2 and IN 2.
  function automatic void second_configuration_descriptor(ref logic [7:0] bytes[$]);
    bytes = '{8'h09, 8'h02, 8'h2E, 8'h00, 8'h01, 8'h02, 8'h00, 8'h80, 8'h32,
              8'h09, 8'h04, 8'h00, 8'h00, 8'h04, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h07, 8'h05, 8'h01, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'h81, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'h02, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'h82, 8'h02, 8'h00, 8'h02, 8'h00};
  endfunction

  // The host reads both configuration descriptors, the second after the first, and selects
  // configuration 1, in which OUT 2 is in interface 1. SetInterface on interface 0 must leave
  // OUT 2 at DATA1, so the host's next OUT there, with DATA1, must be taken as new data. A proxy
  // that took its records from the second descriptor would put OUT 2 in interface 0, reset it to
  // DATA0 and drop the packet.
  task automatic proxy_second_configuration(int port);
    logic [6:0] address;
    logic [7:0] descriptor[$];
    logic [7:0] empty[$];
    address = 7'd100;
    note($sformatf("proxy: descriptor of a second configuration, then SetInterface on port %0d", port));
    far[port].interface_endpoints[int'(address) * 256] = 32'h0000_0002;
    far[port].interface_endpoints[int'(address) * 256 + 1] = 32'h0000_0004;
    two_interface_descriptor(descriptor);
    control_read_descriptor(port, address, descriptor);
    host_describe(port, address, descriptor);
    second_configuration_descriptor(descriptor);
    control_read_descriptor(port, address, descriptor, 8'd1);
    host_describe(port, address, empty);
    control_no_data(port, address, 4'd0, '{8'h00, 8'h09, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    bulk_out(port, address, 4'd2);
    control_no_data(port, address, 4'd0, '{8'h01, 8'h0B, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    bulk_out(port, address, 4'd2);
  endtask

  task automatic proxy_second_configuration_all();
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
    fork
      proxy_second_configuration(0);
      proxy_second_configuration(1);
      proxy_second_configuration(2);
      proxy_second_configuration(3);
    join
  endtask

  // Configuration 1 with interfaces 0 to 3, where interface n holds bulk OUT n + 1 and IN n + 1
  // of 512 bytes (101 bytes, two packets).
  function automatic void four_interface_descriptor(ref logic [7:0] bytes[$]);
    bytes = '{8'h09, 8'h02, 8'h65, 8'h00, 8'h04, 8'h01, 8'h00, 8'h80, 8'h32};
    for (int n = 0; n < 4; n++) begin
      bytes = {bytes, 8'h09, 8'h04, 8'(n), 8'h00, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00};
      bytes = {bytes, 8'h07, 8'h05, 8'(n + 1), 8'h02, 8'h00, 8'h02, 8'h00};
      bytes = {bytes, 8'h07, 8'h05, 8'(8'h80 + n + 1), 8'h02, 8'h00, 8'h02, 8'h00};
    end
  endfunction

  // one interface 0 with OUT 1 and IN 1 (32 bytes)
  function automatic void one_interface_descriptor(ref logic [7:0] bytes[$], input logic [7:0] configuration);
    bytes = '{8'h09, 8'h02, 8'h20, 8'h00, 8'h01, configuration, 8'h00, 8'h80, 8'h32,
              8'h09, 8'h04, 8'h00, 8'h00, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h07, 8'h05, 8'h01, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'h81, 8'h02, 8'h00, 8'h02, 8'h00};
  endfunction

  // Configuration 2 with five interfaces (82 bytes): interface 0 holds OUT 2 and IN 2,
  // interfaces 1 to 3 have no endpoints, and interface 4 holds OUT 1 and IN 1.
  function automatic void five_interface_descriptor(ref logic [7:0] bytes[$]);
    bytes = '{8'h09, 8'h02, 8'h52, 8'h00, 8'h05, 8'h02, 8'h00, 8'h80, 8'h32,
              8'h09, 8'h04, 8'h00, 8'h00, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h07, 8'h05, 8'h02, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'h82, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h09, 8'h04, 8'h01, 8'h00, 8'h00, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h09, 8'h04, 8'h02, 8'h00, 8'h00, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h09, 8'h04, 8'h03, 8'h00, 8'h00, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h09, 8'h04, 8'h04, 8'h00, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h07, 8'h05, 8'h01, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'h81, 8'h02, 8'h00, 8'h02, 8'h00};
  endfunction

  // the 9-byte header first and then the whole descriptor, as Linux reads it
  task automatic read_configuration(int port, logic [6:0] address, logic [7:0] descriptor[$], logic [7:0] index);
    control_read_descriptor(port, address, descriptor, index, 8'd9);
    control_read_descriptor(port, address, descriptor, index, descriptor[2]);
    host_describe(port, address, descriptor);
  endtask

  // After SetConfiguration the host moves OUT named to DATA1 and sends an OUT on repeated whose
  // NYET it loses. SetInterface names the interface of OUT named, and the same OUT on repeated
  // follows with DATA0. The proxy must answer ACK and drop it, OUT named must then be taken with
  // DATA0 and OUT repeated with DATA1.
  task automatic repeat_after_set_interface(int port, logic [6:0] address, logic [7:0] configuration,
                                            logic [7:0] interface_number, logic [7:0] alternate,
                                            logic [3:0] named, logic [3:0] repeated);
    logic [7:0] payload[$];
    bit         accepted;
    int         delivered;
    control_no_data(port, address, 4'd0, '{8'h00, 8'h09, configuration, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    bulk_out(port, address, named);

    make_payload(1 + $urandom_range(63), payload);
    host_send_out(port, address, repeated, payload, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d first OUT to address %0d endpoint %0d not accepted", port, address, repeated));
    wait_port_quiet(port, 3.0 * timeout_ns + 20_000.0);
    host_toggle_set(port, address, repeated, 1'b0);

    control_no_data(port, address, 4'd0, '{8'h01, 8'h0B, alternate, 8'h00, interface_number, 8'h00, 8'h00, 8'h00});
    delivered = out_delivered_count[port];
    host_send_out(port, address, repeated, payload, 0, accepted, 40);
    if (accepted && !failed)
      fail($sformatf("port %0d repeated OUT to address %0d endpoint %0d taken as new data", port, address, repeated));
    wait_port_quiet(port, 3.0 * timeout_ns + 20_000.0);
    if (out_delivered_count[port] != delivered && !failed)
      fail($sformatf("port %0d repeated OUT to address %0d endpoint %0d reached the far end", port, address, repeated));

    bulk_out(port, address, named);
    bulk_out(port, address, repeated);
  endtask

  // OUT 4 is in interface 3, and SetInterface names interface 1.
  task automatic proxy_repeat_interface_three(int port);
    logic [6:0] address;
    logic [7:0] descriptor[$];
    address = 7'd89;
    note($sformatf("proxy: repeated OUT in interface 3 after SetInterface on interface 1, on port %0d", port));
    for (int n = 0; n < 4; n++)
      far[port].interface_endpoints[int'(address) * 256 + n] = 1 << (n + 1);
    four_interface_descriptor(descriptor);
    read_configuration(port, address, descriptor, 8'd0);
    repeat_after_set_interface(port, address, 8'd1, 8'd1, 8'd0, 4'd2, 4'd4);
  endtask

  // Both configurations read in index order, then configuration 1, where OUT 2 is in interface 1.
  task automatic proxy_repeat_two_configurations(int port);
    logic [6:0] address;
    logic [7:0] descriptor[$];
    address = 7'd88;
    note($sformatf("proxy: repeated OUT after SetInterface, both configurations read, on port %0d", port));
    far[port].interface_endpoints[int'(address) * 256] = 32'h0000_0002;
    far[port].interface_endpoints[int'(address) * 256 + 1] = 32'h0000_0004;
    two_interface_descriptor(descriptor);
    read_configuration(port, address, descriptor, 8'd0);
    one_interface_descriptor(descriptor, 8'd2);
    read_configuration(port, address, descriptor, 8'd1);
    repeat_after_set_interface(port, address, 8'd1, 8'd0, 8'd1, 4'd1, 4'd2);
  endtask

  // Index 1 is read before index 0, and configuration 2 is selected. OUT 1 is in interface 0 of
  // configuration 1 but in interface 4 of configuration 2, so SetInterface on interface 0 must
  // leave it alone.
  task automatic proxy_repeat_reverse_reads(int port);
    logic [6:0] address;
    logic [7:0] descriptor[$];
    address = 7'd87;
    note($sformatf("proxy: repeated OUT after SetInterface, configurations read in reverse, on port %0d", port));
    far[port].interface_endpoints[int'(address) * 256] = 32'h0000_0004;
    far[port].interface_endpoints[int'(address) * 256 + 4] = 32'h0000_0002;
    five_interface_descriptor(descriptor);
    read_configuration(port, address, descriptor, 8'd1);
    one_interface_descriptor(descriptor, 8'd1);
    read_configuration(port, address, descriptor, 8'd0);
    repeat_after_set_interface(port, address, 8'd2, 8'd0, 8'd0, 4'd2, 4'd1);
  endtask

  // one input on every port at once, after a utmi_rst_n for the contexts
  task automatic proxy_repeat_all(int input_case);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
    case (input_case)
      0: fork
           proxy_repeat_interface_three(0);
           proxy_repeat_interface_three(1);
           proxy_repeat_interface_three(2);
           proxy_repeat_interface_three(3);
         join
      1: fork
           proxy_repeat_two_configurations(0);
           proxy_repeat_two_configurations(1);
           proxy_repeat_two_configurations(2);
           proxy_repeat_two_configurations(3);
         join
      default: fork
           proxy_repeat_reverse_reads(0);
           proxy_repeat_reverse_reads(1);
           proxy_repeat_reverse_reads(2);
           proxy_repeat_reverse_reads(3);
         join
    endcase
  endtask

  // Two interfaces in 55 bytes, each with one bulk OUT and one bulk IN of 512 bytes. The
  // configuration descriptor has OUT 1 in interface 0 and OUT 2 in interface 1, and the
  // other-speed layout (type 7) swaps them.
  function automatic void crossed_interface_descriptor(ref logic [7:0] bytes[$], input logic [7:0] descriptor_type,
                                                       input logic [3:0] first_out, input logic [3:0] second_out);
    bytes = '{8'h09, descriptor_type, 8'h37, 8'h00, 8'h02, 8'h01, 8'h00, 8'h80, 8'h32,
              8'h09, 8'h04, 8'h00, 8'h00, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h07, 8'h05, 8'(first_out), 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'(8'h80 + first_out), 8'h02, 8'h00, 8'h02, 8'h00,
              8'h09, 8'h04, 8'h01, 8'h00, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h07, 8'h05, 8'(second_out), 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'(8'h80 + second_out), 8'h02, 8'h00, 8'h02, 8'h00};
  endfunction

  // GetDescriptor(OTHER_SPEED_CONFIGURATION) after SetConfiguration(1). The descriptor watch
  // closed with the status stage of the configuration read, so the swapped interfaces of the
  // other-speed data must leave the records alone and SetInterface on interface 0 still resets
  // OUT 1 only. The host model is told about configuration 1 alone.
  task automatic proxy_other_speed(int port);
    logic [6:0] address;
    logic [7:0] descriptor[$];
    logic [7:0] payload[$];
    bit         accepted;
    int         delivered;
    address = 7'd86;
    note($sformatf("proxy: other-speed descriptor after SetConfiguration, then SetInterface on port %0d", port));
    far[port].interface_endpoints[int'(address) * 256] = 32'h0000_0002;
    far[port].interface_endpoints[int'(address) * 256 + 1] = 32'h0000_0004;
    crossed_interface_descriptor(descriptor, 8'h02, 4'd1, 4'd2);
    read_configuration(port, address, descriptor, 8'd0);
    control_no_data(port, address, 4'd0, '{8'h00, 8'h09, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});

    crossed_interface_descriptor(descriptor, 8'h07, 4'd2, 4'd1);
    control_read_descriptor(port, address, descriptor, 8'd0, descriptor[2], 8'h07);

    bulk_out(port, address, 4'd1);
    make_payload(1 + $urandom_range(63), payload);
    host_send_out(port, address, 4'd2, payload, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d first OUT to address %0d endpoint 2 not accepted", port, address));
    wait_port_quiet(port, 3.0 * timeout_ns + 20_000.0);
    host_toggle_set(port, address, 4'd2, 1'b0);

    control_no_data(port, address, 4'd0, '{8'h01, 8'h0B, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    delivered = out_delivered_count[port];
    host_send_out(port, address, 4'd2, payload, 0, accepted, 40);
    if (accepted && !failed)
      fail($sformatf("port %0d repeated OUT to address %0d endpoint 2 taken as new data after the other-speed read",
                     port, address));
    wait_port_quiet(port, 3.0 * timeout_ns + 20_000.0);
    if (out_delivered_count[port] != delivered && !failed)
      fail($sformatf("port %0d repeated OUT to address %0d endpoint 2 reached the far end after the other-speed read",
                     port, address));

    bulk_out(port, address, 4'd1);
    bulk_out(port, address, 4'd2);
  endtask

  // Two interfaces in 55 bytes under the given configuration value, each with one bulk OUT and
  // one bulk IN of 512 bytes: OUT first_out in interface 0 and OUT second_out in interface 1.
  function automatic void two_interface_configuration(ref logic [7:0] bytes[$], input logic [7:0] configuration,
                                                      input logic [3:0] first_out, input logic [3:0] second_out);
    crossed_interface_descriptor(bytes, 8'h02, first_out, second_out);
    bytes[5] = configuration;
  endfunction

  // Configuration 3 in 71 bytes: interface 0 with OUT 2 and IN 2, interface 1 with OUT 3, and
  // interface 2 with OUT 1 and IN 1.
  function automatic void three_interface_configuration(ref logic [7:0] bytes[$]);
    bytes = '{8'h09, 8'h02, 8'h47, 8'h00, 8'h03, 8'h03, 8'h00, 8'h80, 8'h32,
              8'h09, 8'h04, 8'h00, 8'h00, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h07, 8'h05, 8'h02, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'h82, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h09, 8'h04, 8'h01, 8'h00, 8'h01, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h07, 8'h05, 8'h03, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h09, 8'h04, 8'h02, 8'h00, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00,
              8'h07, 8'h05, 8'h01, 8'h02, 8'h00, 8'h02, 8'h00,
              8'h07, 8'h05, 8'h81, 8'h02, 8'h00, 8'h02, 8'h00};
  endfunction

  // Input A: configurations 1 (OUT 1 in interface 0, OUT 2 in 1), 2 (OUT 2 in interface 0,
  // OUT 1 in 1) and 3 (OUT 2 in interface 0, OUT 3 in 1, OUT 1 in 2), read in index order, and
  // configuration 2 selected. SetInterface on interface 0 must leave OUT 1 alone.
  task automatic proxy_three_configurations(int port);
    logic [6:0] address;
    logic [7:0] descriptor[$];
    address = 7'd85;
    note($sformatf("proxy: repeated OUT after SetInterface, three configurations read, on port %0d", port));
    far[port].interface_endpoints[int'(address) * 256] = 32'h0000_0004;
    far[port].interface_endpoints[int'(address) * 256 + 1] = 32'h0000_0002;
    two_interface_configuration(descriptor, 8'd1, 4'd1, 4'd2);
    read_configuration(port, address, descriptor, 8'd0);
    two_interface_configuration(descriptor, 8'd2, 4'd2, 4'd1);
    read_configuration(port, address, descriptor, 8'd1);
    three_interface_configuration(descriptor);
    read_configuration(port, address, descriptor, 8'd2);
    repeat_after_set_interface(port, address, 8'd2, 8'd0, 8'd0, 4'd2, 4'd1);
  endtask

  // Input B: configurations 1 and 2 as in input A, read in index order, configuration 2
  // selected, its descriptor read again whole, then configuration 1 selected. SetInterface on
  // interface 1 must leave OUT 1, which is in interface 0 of configuration 1, alone.
  task automatic proxy_configuration_read_again(int port);
    logic [6:0] address;
    logic [7:0] descriptor[$];
    address = 7'd84;
    note($sformatf("proxy: repeated OUT after SetInterface, a descriptor read again in its configuration, on port %0d",
                   port));
    far[port].interface_endpoints[int'(address) * 256] = 32'h0000_0002;
    far[port].interface_endpoints[int'(address) * 256 + 1] = 32'h0000_0004;
    two_interface_configuration(descriptor, 8'd1, 4'd1, 4'd2);
    read_configuration(port, address, descriptor, 8'd0);
    two_interface_configuration(descriptor, 8'd2, 4'd2, 4'd1);
    read_configuration(port, address, descriptor, 8'd1);
    control_no_data(port, address, 4'd0, '{8'h00, 8'h09, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    control_read_descriptor(port, address, descriptor, 8'd1, 8'h37);
    host_describe(port, address, descriptor);
    repeat_after_set_interface(port, address, 8'd1, 8'd1, 8'd0, 4'd2, 4'd1);
  endtask

  // Configurations 1, 2 and so on, each with interfaces 0 to 3 and OUT n + 1 in interface n, read
  // in index order until the proxy's pool of 2 x EP_CONTEXTS records is full and the last
  // configuration's four are dropped. In that configuration SetInterface finds the four OUT
  // contexts unplaced after a dropped record, and a token to OUT 1 must get NAK, never a packet
  // taken by a guessed toggle. SetConfiguration resets them, and a read of the configuration in
  // it gives each context its record in place of its first one, so that SetInterface on
  // interface 1 then leaves OUT 4 alone and its repeated packet is dropped.
  task automatic proxy_records_full(int port);
    logic [6:0] address;
    logic [7:0] descriptor[$];
    logic [7:0] payload[$];
    logic [7:0] last;
    bit         accepted;
    int         delivered;
    address = 7'd83;
    last    = 8'(2 * EP_CONTEXTS / 4 + 1);
    note($sformatf("proxy: %0d configurations read, SetInterface in the last, on port %0d", last, port));
    for (int n = 0; n < 4; n++)
      far[port].interface_endpoints[int'(address) * 256 + n] = 1 << (n + 1);
    for (int c = 1; c <= int'(last); c++) begin
      four_interface_descriptor(descriptor);
      descriptor[5] = 8'(c);
      read_configuration(port, address, descriptor, 8'(c - 1));
    end
    control_no_data(port, address, 4'd0, '{8'h00, 8'h09, last, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    bulk_out(port, address, 4'd1);
    control_no_data(port, address, 4'd0, '{8'h01, 8'h0B, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    delivered = out_delivered_count[port];
    make_payload(1 + $urandom_range(63), payload);
    host_send_out(port, address, 4'd1, payload, 0, accepted, 20);
    if (accepted && !failed)
      fail($sformatf("port %0d OUT to address %0d endpoint 1 taken after SetInterface with its record dropped",
                     port, address));
    wait_port_quiet(port, 3.0 * timeout_ns + 20_000.0);
    if (out_delivered_count[port] != delivered && !failed)
      fail($sformatf("port %0d OUT to address %0d endpoint 1 reached the far end with its record dropped",
                     port, address));

    control_no_data(port, address, 4'd0, '{8'h00, 8'h09, last, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    bulk_out(port, address, 4'd1);
    read_configuration(port, address, descriptor, last - 8'd1);
    repeat_after_set_interface(port, address, last, 8'd1, 8'd0, 4'd2, 4'd4);
  endtask

  // one input on every port at once, after a utmi_rst_n for the contexts
  task automatic proxy_configurations_all(int input_case);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
    if (input_case == 0)
      fork
        proxy_three_configurations(0);
        proxy_three_configurations(1);
        proxy_three_configurations(2);
        proxy_three_configurations(3);
      join
    else if (input_case == 1)
      fork
        proxy_configuration_read_again(0);
        proxy_configuration_read_again(1);
        proxy_configuration_read_again(2);
        proxy_configuration_read_again(3);
      join
    else
      fork
        proxy_records_full(0);
        proxy_records_full(1);
        proxy_records_full(2);
        proxy_records_full(3);
      join
  endtask

  task automatic proxy_other_speed_all();
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
    fork
      proxy_other_speed(0);
      proxy_other_speed(1);
      proxy_other_speed(2);
      proxy_other_speed(3);
    join
  endtask

  // The stale test keeps the latest SETUP of four devices per tunnel, and a SETUP to a fifth
  // device takes the entry of the oldest. Devices 121 to 124 get a SETUP each and 122 a second
  // one, so 121 and 123 are the oldest when 125 and 126 come. Four rounds of four new devices
  // then each replace the whole table in age order. After each round, the answers that the
  // devices of the table built before their latest SETUP must all be dropped. Every round starts
  // with a utmi_rst_n to free the contexts (eight hold four devices), which leaves the tables
  // alone.
  task automatic proxy_setup_table();
    logic [6:0] devices[$];
    note("proxy: stale answers after SETUPs to more devices than the table holds, on every port");
    setup_table_round('{7'd121, 7'd122, 7'd123, 7'd124, 7'd122}, '{7'd121, 7'd123, 7'd124, 7'd122}, 0);
    setup_table_round('{7'd125, 7'd126}, '{7'd124, 7'd122, 7'd125, 7'd126}, 0);
    for (int round = 0; round < 4 && !failed; round++) begin
      devices.delete();
      for (int k = 0; k < 4; k++)
        devices.push_back(7'(101 + 4 * (round % 2) + k));
      setup_table_round(devices, devices, round == 3);
    end
    wait_quiet(3.0 * timeout_ns + 20_000.0);
  endtask

  // one round on every port at once
  task automatic setup_table_round(logic [6:0] setups[$], logic [6:0] kept[$], bit answered);
    if (failed) return;
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
    fork
      setup_table_port(0, setups, kept, answered);
      setup_table_port(1, setups, kept, answered);
      setup_table_port(2, setups, kept, answered);
      setup_table_port(3, setups, kept, answered);
    join
  endtask

  // the far end's acknowledgment count just before each device's latest SETUP
  int setup_built[int];

  task automatic setup_only(int port, logic [6:0] address);
    bit accepted;
    setup_built[port * 128 + int'(address)] = int'(far[port].rx_expected);
    host_send_out(port, address, 4'd0, '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h12, 8'h00}, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d SETUP to device %0d not accepted", port, address));
    wait_delivered(port, $sformatf("SETUP to device %0d", address));
  endtask

  // With answered set, the devices then answer their SETUPs and take the status stage.
  task automatic setup_table_port(int port, logic [6:0] setups[$], logic [6:0] kept[$], bit answered);
    logic [7:0] empty[$];
    link_frame  stale;
    bit         accepted;
    int         answer;
    foreach (setups[i])
      setup_only(port, setups[i]);

    // in the order the far device built them, oldest first
    foreach (kept[i]) begin
      if (failed) return;
      stale = in_frame(port, kept[i], 4'd0, 40);
      stale.built_ack = setup_built[port * 128 + int'(kept[i])];
      far[port].queue_in_toggle(stale, 1'b1);
      far_gone(port, $sformatf("the stale answer of device %0d", kept[i]));
      wait_far_credit(port, CLASS_EP0);
      host_in_token(port, kept[i], 4'd0, answer);
      if (answer != host0.ANSWER_NAK && !failed)
        fail($sformatf("port %0d IN to device %0d after its stale answer got %s", port, kept[i],
                       host0.answer_name(answer)));
    end

    if (answered)
      foreach (kept[i]) begin
        if (failed) return;
        queue_in(port, kept[i], 4'd0, 18);
        in_packets(port, kept[i], 4'd0, 1, 400);
        host_send_out(port, kept[i], 4'd0, empty, 0, accepted, 40);
        if (!accepted && !failed)
          fail($sformatf("port %0d status stage to device %0d not accepted", port, kept[i]));
      end
  endtask

  // Stale answers on every port at once, after a utmi_rst_n that frees the contexts. Device A's
  // first control read is given up, and its second SETUP is followed by SETUPs to as many other
  // devices as the contexts leave room for, two being kept for endpoint 3 of device B. The old
  // answer to A, built before its second SETUP, comes first and must never reach the host. On
  // endpoint 3 of B the old answer then fills a general slot that the host does not read before
  // a second SETUP, and after that an old answer is still on its way when the second SETUP is
  // taken. In every case the host must get the answer to the latest SETUP.
  task automatic proxy_stale_control();
    note("proxy: stale answers after SETUPs to many devices and on endpoint 3, on every port");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
    fork
      stale_control_port(0);
      stale_control_port(1);
      stale_control_port(2);
      stale_control_port(3);
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
  endtask

  task automatic stale_control_port(int port);
    logic [6:0] device_a;
    logic [6:0] device_b;
    logic [7:0] empty[$];
    link_frame  stale;
    bit         accepted;
    int         answer;
    int         built;
    device_a = 7'd30;
    device_b = 7'd29;

    // device A, endpoint 0
    host_send_out(port, device_a, 4'd0, '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h40, 8'h00}, 1, accepted, 20);
    wait_delivered(port, "first SETUP to device A");
    for (int k = 0; k < 3 && !failed; k++) begin
      host_in_token(port, device_a, 4'd0, answer);
      if (answer != host0.ANSWER_NAK)
        fail($sformatf("port %0d IN to device A before its answer got %s", port, host0.answer_name(answer)));
    end
    built = int'(far[port].rx_expected);
    host_send_out(port, device_a, 4'd0, '{8'h80, 8'h06, 8'h00, 8'h02, 8'h00, 8'h00, 8'h40, 8'h00}, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d second SETUP to device A not accepted", port));
    wait_delivered(port, "second SETUP to device A");
    for (int k = 0; k < EP_CONTEXTS / 2 - 2 && !failed; k++)
      setup_only(port, 7'(31 + k));
    if (failed) return;
    stale = in_frame(port, device_a, 4'd0, 64);
    stale.built_ack = built;
    far[port].queue_in_toggle(stale, 1'b1);
    queue_in(port, device_a, 4'd0, 40);
    in_packets(port, device_a, 4'd0, 1, 400);
    host_send_out(port, device_a, 4'd0, empty, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d status stage to device A not accepted", port));

    // device B, endpoint 3, old answer in a general slot
    if (failed) return;
    host_send_out(port, device_b, 4'd3, '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h40, 8'h00}, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d first SETUP to endpoint 3 not accepted", port));
    wait_delivered(port, "first SETUP to endpoint 3");
    stale = in_frame(port, device_b, 4'd3, 64);
    far[port].queue_in_toggle(stale, 1'b1);
    far_gone(port, "the answer to the first SETUP to endpoint 3");
    host_send_out(port, device_b, 4'd3, '{8'h80, 8'h06, 8'h00, 8'h02, 8'h00, 8'h00, 8'h40, 8'h00}, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d second SETUP to endpoint 3 not accepted", port));
    wait_delivered(port, "second SETUP to endpoint 3");
    queue_in(port, device_b, 4'd3, 40);
    in_packets(port, device_b, 4'd3, 1, 400);
    host_send_out(port, device_b, 4'd3, empty, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d status stage on endpoint 3 not accepted", port));

    // device B, endpoint 3, old answer still on its way
    if (failed) return;
    host_send_out(port, device_b, 4'd3, '{8'h80, 8'h06, 8'h00, 8'h03, 8'h00, 8'h00, 8'h40, 8'h00}, 1, accepted, 20);
    wait_delivered(port, "third SETUP to endpoint 3");
    for (int k = 0; k < 3 && !failed; k++) begin
      host_in_token(port, device_b, 4'd3, answer);
      if (answer != host0.ANSWER_NAK)
        fail($sformatf("port %0d IN to endpoint 3 before its answer got %s", port, host0.answer_name(answer)));
    end
    built = int'(far[port].rx_expected);
    host_send_out(port, device_b, 4'd3, '{8'h80, 8'h06, 8'h00, 8'h04, 8'h00, 8'h00, 8'h40, 8'h00}, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d fourth SETUP to endpoint 3 not accepted", port));
    wait_delivered(port, "fourth SETUP to endpoint 3");
    stale = in_frame(port, device_b, 4'd3, 64);
    stale.built_ack = built;
    far[port].queue_in_toggle(stale, 1'b1);
    queue_in(port, device_b, 4'd3, 40);
    in_packets(port, device_b, 4'd3, 1, 400);
    host_send_out(port, device_b, 4'd3, empty, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d status stage on endpoint 3 not accepted", port));
  endtask

  // Device A uses endpoint 3 as a second control endpoint. Its first control read there is given
  // up, and a second SETUP on 3 is followed by GetStatus on endpoint 0 before the old answer on 3
  // arrives. The SETUP on endpoint 0 must not hide the one on 3 from the stale check.
  task automatic proxy_stale_endpoint_pair(int port);
    logic [6:0] address;
    logic [7:0] empty[$];
    link_frame  stale;
    bit         accepted;
    int         answer;
    address = 7'd98;
    note($sformatf("proxy: stale answer on endpoint 3 after a SETUP to endpoint 0 of the device, on port %0d", port));
    host_send_out(port, address, 4'd3, '{8'hC0, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'h00}, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d first SETUP to endpoint 3 not accepted", port));
    wait_delivered(port, "first SETUP to endpoint 3");
    for (int k = 0; k < 3 && !failed; k++) begin
      host_in_token(port, address, 4'd3, answer);
      if (answer != host0.ANSWER_NAK)
        fail($sformatf("port %0d IN to endpoint 3 before its answer got %s", port, host0.answer_name(answer)));
    end
    if (failed) return;
    stale = in_frame(port, address, 4'd3, 64);
    stale.built_ack = int'(far[port].rx_expected);

    // second SETUP on endpoint 3, then GetStatus on endpoint 0
    host_send_out(port, address, 4'd3, '{8'hC0, 8'h01, 8'h01, 8'h00, 8'h00, 8'h00, 8'h40, 8'h00}, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d second SETUP to endpoint 3 not accepted", port));
    host_send_out(port, address, 4'd0, '{8'h80, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h00}, 1, accepted, 20);
    if (!accepted && !failed)
      fail($sformatf("port %0d GetStatus not accepted", port));
    wait_delivered(port, "second SETUP to endpoint 3 and GetStatus");
    if (failed) return;

    // The old answer arrives alone, so that it is on the link before both new answers.
    far[port].queue_in_toggle(stale, 1'b1);
    far_gone(port, "the old answer on endpoint 3");
    queue_in(port, address, 4'd0, 2);
    queue_in(port, address, 4'd3, 40);
    in_packets(port, address, 4'd0, 1, 400);
    host_send_out(port, address, 4'd0, empty, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d status stage of GetStatus not accepted", port));
    in_packets(port, address, 4'd3, 1, 400);
    host_send_out(port, address, 4'd3, empty, 0, accepted, 40);
    if (!accepted && !failed)
      fail($sformatf("port %0d status stage on endpoint 3 not accepted", port));
  endtask

  task automatic proxy_stale_endpoint_pair_all();
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
    fork
      proxy_stale_endpoint_pair(0);
      proxy_stale_endpoint_pair(1);
      proxy_stale_endpoint_pair(2);
      proxy_stale_endpoint_pair(3);
    join
  endtask

  // Back-to-back control reads while the far device takes 10 to 30 us for each endpoint-0
  // packet. The status stage's OUT uses the endpoint-0 credit, and the next SETUP, three cycles
  // after its handshake, must still be answered ACK at the first try.
  task automatic credits_slow_control(int port);
    logic [7:0] setup_bytes[$];
    logic [7:0] empty[$];
    logic [6:0] address;
    bit         accepted;
    // the device of the step before, whose endpoint-0 contexts exist
    address = 7'(56 + port);
    setup_bytes = '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h12, 8'h00};
    far[port].take_time(CLASS_EP0, 10_000.0, 30_000.0);
    host_min_gap(port, 3);
    for (int k = 0; k < 4 && !failed; k++) begin
      host_send_out(port, address, 4'd0, setup_bytes, 1, accepted, 1);
      if (!accepted) begin
        fail($sformatf("port %0d SETUP of control read %0d not answered ACK", port, k + 1));
        break;
      end
      wait_delivered(port, "SETUP");
      #(10_000 + $urandom_range(20_000));
      queue_in(port, address, 4'd0, 18);
      in_packets(port, address, 4'd0, 1, 2000);
      host_send_out(port, address, 4'd0, empty, 0, accepted, 400);
    end
    host_min_gap(port, 8);
    wait_delivered(port, "status stage");
    far[port].take_time(CLASS_EP0, 0.0, 0.0);
  endtask

  // host timing of the link-state steps
  localparam real HOST_CHIRP_NS = 40_000.0;
  localparam real RESUME_K_NS   = 50_000.0;

  // A port that idles into suspend and resumes at once is back in high speed this long after its
  // last packet: 180,600 cycles of idle, the 125 us revert and the resume K.
  localparam real RESUMED_NS = 180_600.0 * 16.666 + 125_000.0 + RESUME_K_NS;

  // Slots that the host will not read, filled while the port idles into suspend. With control
  // set the host abandons a control read to device A once its answer is in slot 0 and then reads
  // device B. Otherwise it leaves three bulk IN endpoints in slots 1 to 3 and then reads a fourth.
  // The old data arrives late enough in the idle time that it is still fresh when the port has
  // resumed, so the first reads must leave it. Each read must complete once the old slots have
  // aged, no sooner than their ticks after the old data was sent and no later than one tick more.
  task automatic idle_slot_ageing(int port, bit control);
    logic [7:0] setup_bytes[$];
    logic [7:0] empty[$];
    logic [6:0] address;
    logic [3:0] endpoint;
    bit         accepted;
    real        first_sent;
    real        last_sent;
    real        start;
    real        age;
    real        fill_delay;
    address = control ? 7'd6 : 7'd8;
    setup_bytes = '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h12, 8'h00};
    if (control) begin
      host_send_out(port, address, 4'd0, setup_bytes, 1, accepted, 20);
      wait_delivered(port, "SETUP to device A");
    end
    fork
      begin
        string error;
        host_link(port, "suspend", 0.0, error);
        if (!failed) host_link(port, "resume", RESUME_K_NS, error);
      end
      // sent so that it can be stale 50 us after the port is back at the earliest
      begin
        fill_delay = host_idle_since(port) + RESUMED_NS + 50_000.0 - slot_age_ns(control ? 0 : 1) - $realtime;
        if (fill_delay > 0.0)
          #(fill_delay);
        if (control)
          queue_in(port, address, 4'd0, 18);
        else
          for (int e = 1; e <= 3; e++)
            queue_in(port, address, 4'(e), 32);
        start = $realtime;
        while (far[port].in_backlog() != 0 && !failed && $realtime - start < 30_000.0)
          #200;
        if (far[port].in_backlog() != 0)
          fail($sformatf("tunnel %0d did not take the IN data that the host leaves", port));
      end
    join
    if (failed) return;
    first_sent = $realtime;
    last_sent  = 0.0;
    for (int e = 0; e <= 3; e++) begin
      int key;
      key = endpoint_key(port, address, 4'(e));
      if (in_expected.exists(key))
        foreach (in_expected[key][i]) begin
          if (in_expected[key][i].sent_ns < first_sent) first_sent = in_expected[key][i].sent_ns;
          if (in_expected[key][i].sent_ns > last_sent) last_sent = in_expected[key][i].sent_ns;
        end
    end
    if (control) begin
      in_aged(port, address, 4'd0);
      host_send_out(port, 7'd7, 4'd0, setup_bytes, 1, accepted, 20);
      wait_delivered(port, "SETUP to device B");
      address  = 7'd7;
      endpoint = 4'd0;
    end
    else begin
      for (int e = 1; e <= 3; e++)
        in_aged(port, address, 4'(e));
      endpoint = 4'd4;
    end
    queue_in(port, address, endpoint, 18);
    in_packets(port, address, endpoint, 1, 12000);
    if (failed) return;
    age = $realtime - first_sent;
    note($sformatf("port %0d: new data in %0.1f us after the first unread data was sent, %0.1f us after the last",
                   port, age / 1000.0, ($realtime - last_sent) / 1000.0));
    if (age < slot_age_ns(control ? 0 : 1))
      fail($sformatf("port %0d freed an unread slot %0.1f us after its data was sent, at least %0.1f us", port,
                     age / 1000.0, slot_age_ns(control ? 0 : 1) / 1000.0));
    if ($realtime - last_sent > slot_age_ns(control ? 0 : 1) + SLOT_AGE_TICK_NS + 50_000.0)
      fail($sformatf("port %0d new data only %0.1f us after the unread data was sent, at most %0.1f us", port,
                     ($realtime - last_sent) / 1000.0, (slot_age_ns(control ? 0 : 1) + SLOT_AGE_TICK_NS) / 1000.0));
    if (control)
      host_send_out(port, address, 4'd0, empty, 0, accepted, 40);
  endtask

  // Link states on all four ports: attached at full speed after utmi_rst_n, a bus reset with the
  // high-speed handshake that also restarts the contexts and the far devices, and then one idle
  // time on every port at once. Ports 0 and 2 go into suspend and back by resume while their old
  // slots age, and ports 1 and 3 take a bus reset from high speed.
  task automatic idle_link_states();
    int  resets_before[4];
    bit  full_speed;
    bit  high_speed;
    string state;
    watchdog_ns = $realtime + 12_000_000.0;
    note("idle: attach, bus reset with the high-speed handshake, suspend, resume");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    for (int p = 0; p < 4 && !failed; p++) begin
      state = host_controls(p, full_speed, high_speed);
      if (!full_speed || utmi_line_state[p] != 2'b01)
        fail($sformatf("port %0d not attached at full speed after utmi_rst_n: %s, line state %b", p, state,
                       utmi_line_state[p]));
    end
    if (failed) return;

    // Slots 1 to 3 age after one tick here. SLOT_AGE may change only with the tunnels disabled.
    begin
      int resyncs_before;
      resyncs_before = resyncs_min();
      ahb.write(REG_CTRL, 32'h0000_0000);
      ahb.write(REG_SLOT_AGE, 32'h0000_0001);
      slot_age_ticks = 1;
      #(2_000);
      relaxed_until_ns = $realtime + 3.0 * timeout_ns + 30_000.0;
      ahb.write(REG_CTRL, 32'h0000_0001);
      our_tunnels_restart($realtime);
      for (int t = 0; t < 4; t++) begin
        far[t].start_resync($realtime);
        far[t].expect_resync = 1;
      end
      wait_tunnels_up(resyncs_before);
      while (relaxed($realtime) && !failed)
        #500;
    end

    // contexts before the reset: both toggles moved, a slot left full
    fork
      begin bulk_out(0, 7'd5, 4'd1); bulk_in(0, 7'd5, 4'd2); queue_in(0, 7'd5, 4'd3, 40); end
      begin bulk_out(1, 7'd5, 4'd1); bulk_in(1, 7'd5, 4'd2); queue_in(1, 7'd5, 4'd3, 40); end
      begin bulk_out(2, 7'd5, 4'd1); bulk_in(2, 7'd5, 4'd2); queue_in(2, 7'd5, 4'd3, 40); end
      begin bulk_out(3, 7'd5, 4'd1); bulk_in(3, 7'd5, 4'd2); queue_in(3, 7'd5, 4'd3, 40); end
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (failed) return;

    note("idle: bus reset on every port");
    for (int p = 0; p < 4; p++)
      resets_before[p] = far[p].bus_resets_taken;
    fork
      link_reset_port(0, "reset", resets_before[0]);
      link_reset_port(1, "reset", resets_before[1]);
      link_reset_port(2, "reset", resets_before[2]);
      link_reset_port(3, "reset", resets_before[3]);
    join
    if (failed) return;

    // Each port gets one SOF 20 us later, so that its revert is timed from a packet well after
    // it entered high speed.
    note("idle: suspend, resume and slot ageing on ports 0 and 2, bus reset from high speed on ports 1 and 3");
    #(20_000);
    fork
      host_sof(0);
      host_sof(1);
      host_sof(2);
      host_sof(3);
    join
    fork
      idle_slot_ageing(0, 0);
      link_reset_port(1, "reset_hs", far[1].bus_resets_taken);
      idle_slot_ageing(2, 1);
      link_reset_port(3, "reset_hs", far[3].bus_resets_taken);
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
  endtask

  // A bus reset on one port restarts its tunnel with a RESYNC that carries the bus-reset flag,
  // once, and afterwards the contexts start again (OUT at DATA0 taken as new, IN data at DATA0,
  // the old slot empty).
  task automatic link_reset_port(int port, string action, int resets_before);
    string error;
    int    answer;
    real   start;
    host_link(port, action, HOST_CHIRP_NS, error);
    if (failed) return;
    start = $realtime;
    while ((far[port].bus_reset_due || far[port].hold || !far[port].up) && !failed
           && $realtime - start < 3.0 * timeout_ns + 20_000.0)
      #200;
    if (far[port].bus_resets_taken != resets_before + 1 || far[port].bus_reset_due) begin
      string after;
      after = "our tunnel is back";
      if (far[port].bus_reset_due)
        after = "no frame from our tunnel after it";
      fail($sformatf("far tunnel %0d saw %0d restarts for a bus reset, and %s", port,
                     far[port].bus_resets_taken - resets_before, after));
    end
    host_in_token(port, 7'd5, 4'd3, answer);
    if (answer != host0.ANSWER_NAK && !failed)
      fail($sformatf("port %0d IN to a slot filled before the bus reset got %s", port, host0.answer_name(answer)));
    bulk_out(port, 7'd5, 4'd1);
    bulk_in(port, 7'd5, 4'd2);
  endtask

  // The counterexamples of the protocol models, each as a scenario.

  // IN tokens for an endpoint with nothing left must get NAK
  task automatic expect_no_in_data(int port, logic [6:0] address, logic [3:0] endpoint);
    int answer;
    for (int k = 0; k < 4 && !failed; k++) begin
      host_in_token(port, address, endpoint, answer);
      if (answer != host0.ANSWER_NAK)
        fail($sformatf("port %0d endpoint %0d answered %s with no data left", port, endpoint,
                       host0.answer_name(answer)));
      #(1_000);
    end
  endtask

  // M1: an accepted IN frame replayed before our ack arrives is a duplicate
  task automatic case_m1();
    note("protocol M1: replay before the acknowledgment");
    far_side.drop_ours_type[0] = FRAME_CONTROL;
    far_side.drop_ours[0] = 1000;
    queue_in(0, 7'd100, 4'd1, 40);
    while (far[0].sent == 0 && !failed)
      #100;
    #(2_000);
    far[0].pointer = 0;
    #(3_000);
    far_side.drop_ours[0] = 0;
    in_packets(0, 7'd100, 4'd1, 1);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    expect_no_in_data(0, 7'd100, 4'd1);
    if (far[0].replays_sent == 0)
      fail("M1: the far end did not replay");
  endtask

  // M4: the CONTROL frames that return our credits are lost, and the far end must probe
  task automatic case_m4();
    real start;
    note("protocol M4: lost credit in a one-way IN stream");
    for (int k = 0; k < 3; k++)
      queue_in(1, 7'd101, 4'd1, 64);
    start = $realtime;
    while ((far[1].used[CLASS_GENERAL] != 3 || far[1].sent != 0) && !failed && $realtime - start < 50_000.0)
      #200;
    far_side.drop_ours_type[1] = FRAME_CONTROL;
    far_side.drop_ours[1] = 1000;
    in_packets(1, 7'd101, 4'd1, 3);
    #(3_000);
    far_side.drop_ours[1] = 0;
    for (int k = 0; k < 3; k++)
      queue_in(1, 7'd101, 4'd1, 64);
    in_packets(1, 7'd101, 4'd1, 3);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (far[1].probes_sent == 0)
      fail("M4: the far end got its credits back without a probe");
  endtask

  // M5: bulk IN data that the host never reads, then a control transfer
  task automatic case_m5();
    real start;
    note("protocol M5: endpoint 0 behind an unread bulk endpoint");
    begin
      logic [7:0] setup_bytes[$];
      logic [7:0] payload[$];
      bit         accepted;
      int         delivered;
      for (int k = 0; k < 4; k++)
        queue_in(2, 7'd102, 4'd2, 32);
      #(10_000);
      setup_bytes = {8'h80, 8'h06, 8'h00, 8'h02, 8'h00, 8'h00, 8'h09, 8'h00};
      delivered = out_delivered_count[2];
      host_send_out(2, 7'd102, 4'd0, setup_bytes, 1, accepted);
      while (out_delivered_count[2] <= delivered && !failed)
        #100;
      queue_in(2, 7'd102, 4'd0, 9);
      in_packets(2, 7'd102, 4'd0, 1, 400);
      payload.delete();
      host_send_out(2, 7'd102, 4'd0, payload, 0, accepted);

      // the OUT form: bulk packets without far-end credit must not hold back a SETUP
      far_consume_enable[3] = 0;
      out_packets(3, 7'd103, 3, 32, 3);
      wait_port_quiet(3, 3.0 * timeout_ns + 20_000.0);
      #(5_000);
      begin
        int answer;
        make_payload(32, payload);
        host3.out_transaction(PID_OUT, 7'd103, 4'd4, 1'b0, payload, 0, answer);
        if (answer != host3.ANSWER_NAK)
          fail($sformatf("M5: bulk OUT with no far-end credit got %s", host3.answer_name(answer)));
      end
      delivered = out_delivered_count[3];
      host_send_out(3, 7'd103, 4'd0, setup_bytes, 1, accepted);
      start = $realtime;
      while (out_delivered_count[3] <= delivered && !failed && $realtime - start < 20_000.0)
        #100;
      if (out_delivered_count[3] <= delivered)
        fail("M5: SETUP stuck behind bulk packets without credit");
      far_consume_enable[3] = 1;
      in_packets(2, 7'd102, 4'd2, 4);
      wait_quiet(3.0 * timeout_ns + 20_000.0);
    end
  endtask

  // M8: the far end's CONTROL frames with new credits are lost, and our starved tunnel probes.
  // Two endpoints keep port 3 within its contexts, since the SETUP of M5 took an IN context too.
  task automatic case_m8();
    real start;
    note("protocol M8: lost credit in a one-way OUT stream");
    far_consume_enable[3] = 0;
    out_packets(3, 7'd104, 3, 16, 2);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    begin
      int probes;
      probes = far[3].probes_received;
      far_side.drop_theirs_type[3] = FRAME_CONTROL;
      far_side.drop_theirs[3] = 1000;
      far_consume_enable[3] = 1;
      #(3_000);
      fork
        out_packets(3, 7'd104, 3, 16, 2);
        begin
          start = $realtime;
          while (far[3].probes_received == probes && !failed && $realtime - start < 3.0 * timeout_ns + 10_000.0)
            #200;
          if (far[3].probes_received == probes)
            fail("M8: starved tunnel 3 never probed");
          far_side.drop_theirs[3] = 0;
        end
      join
      wait_quiet(3.0 * timeout_ns + 20_000.0);
    end
  endtask

  // M6: the link goes down with a bulk slot full and three payloads queued at the far end
  // that have not left. Nothing is lost: the slot keeps its data and its credit, so only two
  // of the new frames fit until the host reads the old one, and all of them arrive once.
  task automatic case_m6();
    int used_before;
    note("protocol M6: link loss with a full slot and payloads queued at the far end");
    queue_in(0, 7'd105, 4'd1, 20);
    while (far[0].in_backlog() != 0 && !failed)
      #200;
    used_before = far[0].used[CLASS_GENERAL];
    link_down(1);
    for (int k = 0; k < 3; k++)
      queue_in(0, 7'd105, 4'd2, 20);
    #(2000);
    link_back(1);
    wait_link_probes();
    #(10_000);
    if (far[0].used[CLASS_GENERAL] != used_before + 2)
      fail($sformatf("M6: the far end sent %0d general frames after the relock with one of three slots full",
                     far[0].used[CLASS_GENERAL] - used_before));
    in_packets(0, 7'd105, 4'd1, 1);
    in_packets(0, 7'd105, 4'd2, 3);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    expect_no_in_data(0, 7'd105, 4'd1);
  endtask

  // M2: both ends resynchronize (ENABLE on our side), the far end misses our RESYNC_ACK and
  // repeats its RESYNC
  task automatic case_m2();
    note("protocol M2: repeated RESYNC after both ends resynchronize");
    for (int t = 0; t < 4; t++) begin
      far_side.drop_ours_type[t] = FRAME_RESYNC_ACK;
      far_side.drop_ours[t] = 1;
    end
    enable_cycle(2000.0);
    for (int t = 0; t < 4; t++) begin
      far_side.drop_ours[t] = 0;
      far_side.drop_ours_type[t] = 0;
    end
    fork
      out_packets(1, 7'd106, 3, 100, 2);
      begin
        for (int k = 0; k < 3; k++)
          queue_in(2, 7'd106, 4'd3, 100);
        in_packets(2, 7'd106, 4'd3, 3);
      end
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
  endtask

  // M7: the far end takes a core reset during an outage, so it sends RESYNC after the
  // link-up and our tunnels restart on it. Our CONTROL that ends its hold is lost while only
  // the far end has DATA queued, and its probe must bring the CONTROL again. Port 3 has
  // used up its endpoint contexts in M5 and M8, so this runs on port 1.
  task automatic case_m7();
    real start;
    int  probes;
    note("protocol M7: far end reset in an outage, our CONTROL after its RESYNC lost");
    probes = far[1].probes_sent;
    far_side.drop_ours_type[1] = FRAME_CONTROL;
    far_side.drop_ours[1] = 1000;
    link_down(1);
    #(2000);
    relaxed_until_ns = $realtime + 3.0 * timeout_ns + 30_000.0;
    for (int t = 0; t < 4; t++) begin
      far[t].start_resync($realtime);
      tunnel_flushed(t, $realtime);
    end
    link_back(3);
    for (int k = 0; k < 2; k++)
      queue_in(1, 7'd107, 4'd1, 50);
    start = $realtime;
    while (far[1].probes_sent == probes && !failed && $realtime - start < 6.0 * timeout_ns + 30_000.0)
      #200;
    far_side.drop_ours[1] = 0;
    far_side.drop_ours_type[1] = 0;
    if (far[1].probes_sent == probes)
      fail("M7: the far end never probed while held");
    wait_far_up(3.0 * timeout_ns + 20_000.0);
    in_packets(1, 7'd107, 4'd1, 2);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
  endtask

  // M3: a RESYNC_ACK from before our core reset must not bring a tunnel up
  task automatic case_m3();
    real start;
    note("protocol M3: stale RESYNC_ACK after a core reset");
    begin
      int resyncs_before;
      for (int t = 0; t < 4; t++)
        far[t].hold_resync_ack = 1;
      resyncs_before = resyncs_min();
      pulse_reset("core", 100.0);
      start = $realtime;
      while (resyncs_min() == resyncs_before && !failed && $realtime - start < 3.0 * timeout_ns + 20_000.0)
        #200;
      resyncs_before = resyncs_min();
      pulse_reset("core", 100.0);
      #(300);
      for (int t = 0; t < 4; t++)
        far[t].hold_resync_ack = 0;
      wait_tunnels_up(resyncs_before);
    end
    out_packets(0, 7'd108, 2, 40, 2);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
  endtask

  // P1: the acknowledgment reaches our tunnel around the moment its replay timer expires
  task automatic case_p1();
    note("protocol P1: acknowledgment at the replay timeout");
    far[1].ack_margin_ns = 1200.0;
    for (int step = 0; step < 9 && !failed; step++) begin
      real seen;
      int  accepted_before;
      accepted_before = far[1].data_accepted;
      far[1].freeze_ack = 1;
      far[1].frozen_ack = far[1].rx_expected;
      out_packets(1, 7'd109, 1, 8, 1);
      while (far[1].data_accepted == accepted_before && !failed)
        #20;
      seen = $realtime;
      #(timeout_ns - 800.0 + 100.0 * step);
      far[1].freeze_ack = 0;
      far[1].ack_owed = 1;
      wait_quiet(3.0 * timeout_ns + 20_000.0);
    end
  endtask

  // P2: an acknowledgment arrives in the middle of a replay, and the acknowledged frames
  task automatic case_p2();
    real start;
    // behind it must not go out
    note("protocol P2: acknowledgment during a replay");
    begin
      int replays;
      far[2].freeze_ack = 1;
      far[2].frozen_ack = far[2].rx_expected;
      far[2].ack_margin_ns = 1200.0;
      out_packets(2, 7'd110, 3, 256, 3);
      replays = far[2].replays_seen;
      start = $realtime;
      while (far[2].replays_seen == replays && !failed && $realtime - start < 3.0 * timeout_ns + 20_000.0)
        #10;
      far[2].freeze_ack = 0;
      far[2].ack_owed = 1;
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      if (far[2].replays_seen == replays)
        fail("P2: tunnel 2 never replayed with its acknowledgments held back");
    end
  endtask

  // M9: everything resynchronized and idle, so nothing is sent and no timer runs
  task automatic case_m9();
    note("protocol M9: idle after the cases");
    begin
      int frames_before;
      #(2.0 * timeout_ns);
      frames_before = 0;
      for (int t = 0; t < 4; t++)
        for (int k = 0; k < 5; k++)
          frames_before += far_side.frames_seen[t][k];
      #(3.0 * timeout_ns);
      for (int t = 0; t < 4; t++)
        for (int k = 0; k < 5; k++)
          frames_before -= far_side.frames_seen[t][k];
      if (frames_before != 0)
        fail($sformatf("M9: %0d frames while every tunnel was idle", -frames_before));
    end
  endtask

  task automatic test_protocol();
    bring_up(16'd500);
    if (!failed) case_m1();
    if (!failed) case_m4();
    if (!failed) case_m5();
    if (!failed) case_m8();
    if (!failed) case_m6();
    if (!failed) case_m2();
    if (!failed) case_m7();
    if (!failed) case_m3();
    if (!failed) case_p1();
    if (!failed) case_p2();
    if (!failed) case_m9();
  endtask


  // Link outages in mid-exchange, and through frames whose source stops

  // A through frame stopped on the link must end on thru_out within about 20 core cycles of a
  // loss of lock or a link_rx_rst_n, and 192 core cycles after its last word when the words
  // stop with the lock held. The bench allows 24 cycles for the first and adds them to the second.
  localparam int THRU_CUT_PROMPT_CYCLES = 24;
  localparam int THRU_STALL_CYCLES      = 192;

  task automatic test_outage();
    bring_up(16'd600);
    if (!failed) outage_mid_exchange();
    if (!failed) outage_through_rx_reset();
    if (!failed) outage_through_words_stop();
    if (!failed) outage_through_from_idle();
    if (!failed) outage_through_lock();
    if (!failed) outage_one_control_word();
  endtask

  // The far end has OUT frame N but its acknowledgment has not come back, tunnel 1 has three
  // unread slots, and an IN frame for port 2 is on the wire when the line breaks both ways.
  // After the relock frame N must not arrive twice, the IN frame must reach the host once,
  // and tunnel 1 must grant nothing beyond its free slots.
  task automatic outage_mid_exchange();
    logic [7:0] payload[$];
    bit         accepted;
    int         accepted_before;
    int         delivered_before;
    real        start;
    note("outage: link lost between a DATA frame and its acknowledgment");

    for (int k = 0; k < 3; k++)
      queue_in(1, 7'd61, 4'd2, 100);
    start = $realtime;
    while ((far[1].used[CLASS_GENERAL] != 3 || far[1].sent != 0) && !failed && $realtime - start < 20_000.0)
      #200;
    if (far[1].used[CLASS_GENERAL] != 3)
      fail($sformatf("tunnel 1 took %0d of three bulk IN frames", far[1].used[CLASS_GENERAL]));

    far[0].freeze_ack = 1;
    far[0].frozen_ack = far[0].rx_expected;
    accepted_before  = far[0].data_accepted;
    delivered_before = out_delivered_count[0];
    make_payload(48, payload);
    host_send_out(0, 7'd60, 4'd1, payload, 0, accepted);
    while (far[0].data_accepted == accepted_before && !failed)
      #50;

    queue_in(2, 7'd62, 4'd1, 512);
    start = $realtime;
    while (!(far_side.current_frame != null && far_side.current_source == 2 && far_side.words_out >= 60)
           && !failed && $realtime - start < 20_000.0)
      @(posedge link_rx_clk);
    if (far_side.current_source != 2)
      fail("the IN frame for port 2 never went on the wire");
    link_down(1);
    far[0].freeze_ack = 0;

    // the host goes on while the link is down
    fork
      begin
        logic [7:0] more[$];
        bit         taken;
        make_payload(60, more);
        host_send_out(0, 7'd60, 4'd2, more, 0, taken);
      end
      begin
        #(3_000);
        link_back(1);
        wait_link_probes();
      end
    join
    if (failed) return;

    in_packets(2, 7'd62, 4'd1, 1);
    #(5_000);
    if (distance(far[1].peer_credit[CLASS_GENERAL], far[1].used[CLASS_GENERAL]) != 0)
      fail($sformatf("tunnel 1 grants %0d general credits after the relock with its three slots unread",
                     distance(far[1].peer_credit[CLASS_GENERAL], far[1].used[CLASS_GENERAL])));
    wait_port_quiet(0, 3.0 * timeout_ns + 20_000.0);
    if (far[0].data_accepted != accepted_before + 2 || out_delivered_count[0] != delivered_before + 2)
      fail($sformatf("tunnel 0: the far end took %0d new frames for 2 packets", far[0].data_accepted - accepted_before));

    // the acknowledgment of frame N reached the proxy, so the endpoint takes a new packet
    make_payload(16, payload);
    host_send_out(0, 7'd60, 4'd1, payload, 0, accepted, 40);
    in_packets(1, 7'd61, 4'd2, 3);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    note($sformatf("outage: tunnel 0 replays %0d, duplicates at the far end %0d", far[0].replays_seen,
                   far[0].duplicates_received));
  endtask

  // A 134-word through frame is half out on thru_out when something stops its source.
  task automatic through_half_out(output int ended, output int truncated);
    real start;
    ended     = neighbour.frames_ended;
    truncated = thru_truncated_count;
    queue_west(128, 4'd1, 0, 1);
    start = $realtime;
    while (!(neighbour.received.size() >= 60) && !failed && $realtime - start < 20_000.0)
      @(posedge core_clk);
    if (neighbour.received.size() < 60)
      fail("the through frame never reached 60 words on thru_out");
  endtask

  task automatic expect_through_cut(int ended, int truncated, real since, real bound, string cause);
    real start;
    start = $realtime;
    while (neighbour.frames_ended == ended && !failed && $realtime - start < bound + 20_000.0)
      @(posedge core_clk);
    if (failed) return;
    if (neighbour.frames_ended == ended)
      fail($sformatf("the through frame stopped by %s never ended on thru_out", cause));
    else if (thru_truncated_count != truncated + 1)
      fail($sformatf("the through frame stopped by %s did not end as a cut frame", cause));
    else if (neighbour.last_end_ns - since > bound)
      fail($sformatf("the through frame stopped by %s ended %0.0f ns later, bound %0.0f ns", cause,
                     neighbour.last_end_ns - since, bound));
    else
      note($sformatf("through frame cut %0.0f ns after %s", neighbour.last_end_ns - since, cause));
  endtask

  // frames both ways after a through cut
  task automatic through_frames_pass();
    int west;
    west = thru_west_count;
    queue_west(40, 4'd1, 0, 0);
    queue_west(128, 4'd2, 0, 0);
    queue_east(30, 0);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (thru_west_count != west + 2 && !failed)
      fail("through frames after the cut did not all arrive whole");
  endtask

  // link_rx_rst_n in mid-frame; the transmit side must go on meanwhile
  task automatic outage_through_rx_reset();
    int  ended;
    int  truncated;
    int  data_before;
    real since;
    note("outage: through frame cut by link_rx_rst_n");
    fork
      out_packets(3, 7'd63, 6, 64, 2);
      begin
        through_half_out(ended, truncated);
        data_before = far_side.frames_seen[3][FRAME_DATA];
        since = $realtime;
        pulse_reset("link_rx", 100.0);
        expect_through_cut(ended, truncated, since, THRU_CUT_PROMPT_CYCLES * core_period, "link_rx_rst_n");
        while ($realtime < since + 5_000.0)
          #100;
        if (far_side.frames_seen[3][FRAME_DATA] == data_before && !failed)
          fail("tunnel 3 sent no DATA frame in 5 us after link_rx_rst_n");
      end
    join
    through_frames_pass();
  endtask

  // The far end stops sending in mid-frame with the lock held. A pause of 0.8 of the limit
  // cuts nothing; a longer one cuts the frame.
  task automatic outage_through_words_stop();
    int  ended;
    int  truncated;
    int  west;
    real since;
    note("outage: words of a through frame stop");
    west = thru_west_count;
    far_side.pause_after_words = 61;
    far_side.pause_cycles = int'(0.8 * THRU_STALL_CYCLES * core_period / 10.0);
    queue_west(128, 4'd1, 0, 0);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (thru_west_count != west + 1 && !failed)
      fail("a through frame paused below the stall limit did not arrive whole");

    far_side.pause_cycles = 0;
    through_half_out(ended, truncated);
    far_side.link_cut(0);
    since = $realtime;
    expect_through_cut(ended, truncated, since, (THRU_STALL_CYCLES + THRU_CUT_PROMPT_CYCLES) * core_period,
                       "its words stopping");
    far_side.link_restore();
    far_side.pause_after_words = -1;
    through_frames_pass();
  endtask

  // Every tunnel idle and the receiver idle, so their gates are closed: each frame from
  // thru_in must still reach the PCS.
  task automatic outage_through_from_idle();
    int  east;
    real start;
    note("outage: through frames from thru_in with every tunnel idle");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    for (int k = 0; k < 4 && !failed; k++) begin
      #(3.0 * timeout_ns + 100.0 * k);
      east = thru_east_count;
      queue_east(1 + 40 * k, 0);
      start = $realtime;
      while (thru_east_count == east && !failed && $realtime - start < 5_000.0)
        @(posedge core_clk);
      if (thru_east_count == east)
        fail($sformatf("through frame %0d from thru_in did not reach the PCS with every tunnel idle", k));
    end
  endtask

  // The lock falls as the words stop. Our transmit side must go on while the lock is low.
  task automatic outage_through_lock();
    int  ended;
    int  truncated;
    int  frames_before;
    real since;
    note("outage: through frame cut by a loss of lock");
    through_half_out(ended, truncated);
    frames_before = far_side.frames_in_outage[3];
    fork
      out_packets(3, 7'd64, 2, 64, 2);
      begin
        since = $realtime;
        link_down(0, 0.0);
        expect_through_cut(ended, truncated, since, THRU_CUT_PROMPT_CYCLES * core_period, "the loss of lock");
        #(6_000);
        if (far_side.frames_in_outage[3] == frames_before && !failed)
          fail("tunnel 3 sent nothing on pcs_tx in 6 us with pcs_rx_locked low");
        link_back(0);
        wait_link_probes();
      end
    join
    through_frames_pass();
  endtask

  // After a link-up the PCS delivers a few words that are neither idle nor start, then a start
  // word and a through frame with no idle before it. One control character does not lock the
  // aligner, which needs two in a row in the same lane, so none of that frame may leave on
  // thru_out. The idle words after it lock the aligner, and the frames after them pass.
  task automatic outage_one_control_word();
    int  west;
    int  ended;
    int  truncated;
    real start;
    note("outage: a through frame behind one control character after the link-up");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    link_down(0);
    #(1_000);
    west      = thru_west_count;
    ended     = neighbour.frames_ended;
    truncated = thru_truncated_count;
    queue_west(16, 4'd1, 0, 1);
    far_side.next_source = 4;
    far_side.noise_words = 12;
    far_side.cut_tx = 0;
    pcs_rx_locked_set(1);
    for (int t = 0; t < 4; t++)
      far[t].link_returned($realtime);
    start = $realtime;
    while (far_side.thru_inject.size() != 0 && !failed && $realtime - start < 2_000.0)
      @(posedge link_rx_clk);
    #(5_000);
    if (neighbour.frames_ended != ended || thru_west_count != west || thru_truncated_count != truncated)
      fail("a through frame whose start word was the only control character since the link-up left on thru_out");
    wait_link_probes();
    through_frames_pass();
  endtask

  // Through port source stop

  // The neighbour stops in mid-frame with every tunnel idle. The mux must end the frame on the
  // link with the complemented CRC within the same 192 cycles (plus the prompt allowance for the
  // pipeline to pcs_tx), count it, drop what the source sends up to its next last word, and let
  // the tunnels go on.
  task automatic test_thru_stop();
    logic [31:0] value;
    bring_up(16'd600);
    ahb.write(REG_THRU_TRUNCATED, 0);
    ahb.write(REG_IRQ_STATUS, 32'h0000_003F);
    far_side.open_frame_limit_ns = real'(THRU_STALL_CYCLES + THRU_CUT_PROMPT_CYCLES) * core_period + 1_000.0;
    if (!failed) thru_stop_round(0, 1);
    if (!failed) thru_stop_round(1, 2);
    far_side.open_frame_limit_ns = 0.0;
    if (failed) return;

    note("thru_stop: tunnel and through traffic after the cuts");
    for (int t = 0; t < 4; t++)
      queue_in(t, 7'(10 + t), 4'd3, 512);
    begin
      int east;
      int west;
      east = thru_east_count;
      west = thru_west_count;
      queue_east(128, 0);
      queue_west(64, 4'd1, 0, 0);
      fork
        port_traffic(0, 1, 512);
        port_traffic(1, 1, 512);
        port_traffic(2, 1, 512);
        port_traffic(3, 1, 512);
      join
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      if (failed) return;
      for (int p = 0; p < 4; p++)
        if (out_delivered_count[p] != 1 || in_delivered_count[p] != 1)
          fail($sformatf("port %0d moved %0d OUT and %0d IN packets after the cuts, expected 1 each", p,
                         out_delivered_count[p], in_delivered_count[p]));
      if (thru_east_count != east + 1 || thru_west_count != west + 1)
        fail("through frames after the cuts did not arrive whole");
    end
    expect_register(REG_THRU_TRUNCATED, 2, "THRU_TRUNCATED after two source stops");
  endtask

  // One stop. With give_up the neighbour drops the rest of the frame and starts a new one, which
  // the mux must drop whole; otherwise the rest of the frame follows late and is dropped.
  task automatic thru_stop_round(bit give_up, int truncated);
    int          cuts;
    int          east;
    real         stop_ns;
    real         bound_ns;
    logic [31:0] value;
    note($sformatf("thru_stop: the neighbour stops after 40 words and %s", give_up ? "starts a new frame" :
                   "sends the rest late"));
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    #(3.0 * timeout_ns);
    if (failed) return;

    cuts = far_side.thru_cut_seen;
    neighbour.stop_after_words = 40;
    neighbour.mark_cut = 1;
    queue_east(128, 0);
    while (!neighbour.stopped && !failed)
      @(posedge core_clk);
    neighbour.mark_cut = 0;
    stop_ns  = neighbour.last_taken_ns;
    bound_ns = real'(THRU_STALL_CYCLES + THRU_CUT_PROMPT_CYCLES) * core_period;
    while (far_side.thru_cut_seen == cuts && !failed && $realtime - stop_ns < bound_ns + far_side.open_frame_limit_ns + 2_000.0)
      @(posedge core_clk);
    if (failed) return;
    if (far_side.thru_cut_seen == cuts) begin
      fail($sformatf("through frame stopped on thru_in after 40 words never ended on pcs_tx within %0.0f ns",
                     $realtime - stop_ns));
      return;
    end
    if (far_side.thru_cut_end_ns - stop_ns > bound_ns) begin
      fail($sformatf("through frame stopped on thru_in ended on pcs_tx %0.0f ns after its last word, bound %0.0f ns",
                     far_side.thru_cut_end_ns - stop_ns, bound_ns));
      return;
    end
    note($sformatf("thru_stop: frame ended on pcs_tx with the complemented CRC %0.0f ns after its last word on thru_in",
                   far_side.thru_cut_end_ns - stop_ns));

    // counted, with its interrupt cause
    #(200);
    ahb.read(REG_THRU_TRUNCATED, value);
    if (value != truncated)
      fail($sformatf("THRU_TRUNCATED reads %0d after %0d source stops", value, truncated));
    ahb.read(REG_IRQ_STATUS, value);
    if (value[3] != 1'b1)
      fail($sformatf("IRQ_STATUS %08x without THRU_TRUNCATED after a source stop", value));
    ahb.write(REG_IRQ_STATUS, 32'h0000_0008);

    // late words up to the next thru_in_last are dropped, and the frame after them passes
    east = thru_east_count;
    if (give_up) begin
      neighbour.abandon();
      neighbour.mark_dropped = 1;
      queue_east(60, 0);
    end
    else
      neighbour.resume();
    begin
      real start;
      start = $realtime;
      while (!neighbour.idle() && !failed && $realtime - start < 5_000.0)
        @(posedge core_clk);
      if (!neighbour.idle() && !failed)
        fail("thru_in did not take the words after the source stop");
    end
    neighbour.mark_dropped = 0;
    queue_east(30, 0);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (thru_east_count != east + 1 && !failed)
      fail($sformatf("%0d through frames reached pcs_tx after the dropped words, expected 1", thru_east_count - east));
  endtask

  // Clock gates closed in idle and woken by each source. The run drives only the ports; the
  // gates themselves are watched by probes that the clock gate check binds into this module.

  task automatic gate_phase_set(gate_phase_t phase);
    @(negedge core_clk);
    gate_phase = phase;
    gate_changes++;
  endtask

  task automatic gate_begin(gate_source_t source, int port, string what);
    gate_source = source;
    gate_port   = port;
    gate_step   = what;
    note($sformatf("gates: %s", what));
    gate_phase_set(PHASE_ACTIVE);
  endtask

  // the block settles, then every gate must stay closed for one replay timeout
  task automatic gate_end();
    gate_phase_set(PHASE_SETTLE);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    #(3.0 * timeout_ns);
    gate_phase_set(PHASE_QUIET);
    #(timeout_ns);
  endtask

  // The host drives K on an idle port, or lets the bus go back to idle. A long SE0 would be a
  // bus reset on a port attached at full speed.
  function automatic void host_line_state(int port, bit drive_k);
    case (port)
      0: if (drive_k) host0.drive_line(host0.LINE_K); else host0.release_line();
      1: if (drive_k) host1.drive_line(host1.LINE_K); else host1.release_line();
      2: if (drive_k) host2.drive_line(host2.LINE_K); else host2.release_line();
      default: if (drive_k) host3.drive_line(host3.LINE_K); else host3.release_line();
    endcase
  endfunction

  task automatic host_sof(int port);
    logic [7:0] bytes[$];
    token_bytes(PID_SOF, 7'd9, 4'd2, bytes);
    case (port)
      0: host0.send_packet(bytes, 0);
      1: host1.send_packet(bytes, 0);
      2: host2.send_packet(bytes, 0);
      default: host3.send_packet(bytes, 0);
    endcase
  endtask

  task automatic test_gates();
    logic [31:0] value;
    real         start;
    watchdog_ns = 6_000_000.0;
    bring_up(16'd600);
    gate_step = "bring-up";
    gate_end();

    gate_begin(GATE_AHB_READ, 0, "AHB read of ID");
    ahb.read(REG_ID, value);
    gate_end();

    for (int k = 0; k < 6 && !failed; k++) begin
      gate_begin(GATE_FORCE_ON, k, $sformatf("CTRL bit %0d (FORCE_ON) set", 8 + k));
      ahb.write(REG_CTRL, 32'h0000_0001 | (32'h1 << (8 + k)));
      #(1_000);
      gate_phase_set(PHASE_HOLD);
      #(2_000);
      gate_begin(GATE_FORCE_OFF, k, $sformatf("CTRL bit %0d (FORCE_ON) cleared", 8 + k));
      ahb.write(REG_CTRL, 32'h0000_0001);
      gate_end();
    end

    gate_begin(GATE_LINK_DOWN, 0, "pcs_rx_locked falls");
    link_down(0);
    lock_falls++;
    gate_end();
    gate_begin(GATE_LINK_UP, 0, "pcs_rx_locked rises");
    link_back(0);
    wait_link_probes();
    gate_end();

    for (int p = 0; p < 4 && !failed; p++)
      gates_port(p);

    gate_begin(GATE_THRU_IN, 0, "through frame on thru_in");
    queue_east(20, 0);
    gate_end();
    gate_begin(GATE_THRU_LINK, 0, "through frame from the link");
    queue_west(20, 4'd1, 0, 0);
    gate_end();

    // an interrupt event with the bus idle
    gate_begin(GATE_AHB_WRITE, 0, "CRC_ERROR interrupt enabled");
    ahb.write(REG_IRQ_STATUS, 32'h0000_003F);
    ahb.write(REG_IRQ_ENABLE, 32'h0000_0004);
    gate_end();
    gate_begin(GATE_CRC_ERROR, 1, "corrupted IN frame for tunnel 1");
    far_side.corrupt_data_only = 1;
    far_side.corrupt_theirs[1] = 1;
    queue_in(1, 7'd51, 4'd2, 64);
    start = $realtime;
    while (ahb_irq !== 1'b1 && !failed && $realtime - start < 10_000.0)
      #10;
    if (ahb_irq !== 1'b1)
      fail("ahb_irq did not rise for a CRC error with the bus idle");
    in_packets(1, 7'd51, 4'd2, 1);
    free_notices_written[1]++;
    far_side.corrupt_data_only = 0;
    gate_end();
    gate_begin(GATE_AHB_WRITE, 0, "interrupt cleared");
    ahb.write(REG_IRQ_ENABLE, 0);
    ahb.write(REG_IRQ_STATUS, 32'h0000_003F);
    gate_end();

    gate_step = "end";
    gate_phase_set(PHASE_NONE);
    #(100);
  endtask

  task automatic gates_port(int port);
    logic [7:0] payload[$];
    bit         accepted;
    logic [6:0] address;
    address = 7'(30 + port);

    gate_begin(GATE_OUT, port, $sformatf("512-byte OUT packet on port %0d", port));
    make_payload(512, payload);
    host_send_out(port, address, 4'd1, payload, 0, accepted);
    if (!accepted)
      fail($sformatf("port %0d refused an OUT packet with the link idle", port));
    // the payload words and the trailer
    ingress_words_written[port] += 512 / 4 + 1;
    gate_end();

    for (int round = 0; round < 2 && !failed; round++) begin
      gate_begin(GATE_IN, port, $sformatf("two IN frames for tunnel %0d", port));
      queue_in(port, address, 4'd2, 64);
      queue_in(port, address, 4'd2, 64);
      gate_end();
      gate_begin(GATE_READ, port, $sformatf("host on port %0d reads them", port));
      in_packets(port, address, 4'd2, 2);
      free_notices_written[port] += 2;
      gate_end();
    end

    gate_begin(GATE_LINE_STATE, port, $sformatf("line state K on port %0d", port));
    host_line_state(port, 1);
    gate_end();
    gate_begin(GATE_LINE_STATE, port, $sformatf("line state idle on port %0d", port));
    host_line_state(port, 0);
    gate_end();
    gate_begin(GATE_RX_ACTIVE, port, $sformatf("SOF on port %0d", port));
    host_sof(port);
    gate_end();
  endtask

  // each reset alone in mid-traffic, then an access in the first cycle after it
  task automatic test_resets();
    logic [31:0] value;
    string       order[5];
    bring_up(16'd600);
    // hreset_n comes last, since it also checks the register block on its own
    order = '{"core", "link_tx", "link_rx", "utmi", "hreset"};
    for (int k = 3; k > 0; k--) begin
      int j;
      string swap;
      j = $urandom_range(k);
      swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end
    traffic_on = 1;
    fork
      port_background(0);
      port_background(1);
      port_background(2);
      port_background(3);
      far_background();
      begin
        for (int k = 0; k < 5 && !failed; k++) begin
          #(3_000 + $urandom_range(4000));
          reset_alone(order[k]);
        end
        #(5_000);
        note($sformatf("resets: all five together, %s", start_state()));
        all_resets_together();
        #(5_000);
        traffic_on = 0;
      end
    join
    settle_traffic();
    wait_quiet(3.0 * timeout_ns + 30_000.0);
  endtask

  task automatic reset_alone(string which);
    logic [31:0] rdata[$];
    bit          error[$];
    int          waits[$];
    note($sformatf("resets: %s alone, %s", which, start_state()));
    case (which)
      "hreset": begin
        ahb.write(REG_DRR_QUANTUM, 32'h0000_0090);
        ahb.write(REG_IRQ_ENABLE, 32'h0000_003F);
        fork
          pulse_reset("hreset", 100.0);
        join
        ahb.run({REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_DRR_QUANTUM}, {1'b1, 1'b0, 1'b0}, {3'd2, 3'd2, 3'd2},
                {32'h0000_0015, 32'h0, 32'h0}, rdata, error, waits, 1);
        if (error[0] || error[1] || error[2])
          fail("AHB access right after hreset_n answered ERROR");
        if (rdata[1] != 32'h0000_0015)
          fail($sformatf("IRQ_ENABLE written in the first cycle after hreset_n reads %08x", rdata[1]));
        if (rdata[2] != 32'h0000_0086)
          fail($sformatf("DRR_QUANTUM reads %08x after hreset_n, reset value 00000086", rdata[2]));
        ahb.write(REG_IRQ_ENABLE, 0);
        ahb.write(REG_REPLAY_TIMEOUT, {16'h0, replay_timeout});
      end
      "core": begin
        int resyncs_before;
        resyncs_before = resyncs_min();
        pulse_reset("core", 100.0);
        offer_thru_word_now();
        wait_tunnels_up(resyncs_before);
      end
      "link_tx": begin
        pulse_reset("link_tx", 100.0);
      end
      "link_rx": begin
        pulse_reset("link_rx", 100.0);
      end
      "utmi": begin
        pulse_reset("utmi", 100.0);
      end
      default: ;
    endcase
  endtask

  // what is under way at the ports when a reset starts
  function automatic string start_state();
    string text;
    text = "UTMI ports";
    for (int p = 0; p < 4; p++)
      text = {text, utmi_rx_active[p] ? " rx" : (utmi_tx_valid[p] ? " tx" : " -")};
    if (far_side.current_frame != null && far_side.out_words.size() > 0)
      text = {text, $sformatf(", far end %0d words into a frame from source %0d", far_side.words_out,
                              far_side.current_source)};
    else
      text = {text, ", far end idle"};
    text = {text, far_side.in_frame ? ", pcs_tx in a frame" : ", pcs_tx idle"};
    text = {text, thru_in_valid ? ", thru_in offered" : ""};
    text = {text, thru_out_valid ? ", thru_out offered" : ""};
    text = {text, ahb_htrans[1] ? ", AHB transfer" : ""};
    return text;
  endfunction

  // a through frame offered in the first core cycle after the reset ends
  task automatic offer_thru_word_now();
    queue_east(2, 0);
  endtask

  task automatic all_resets_together();
    int resyncs_before;
    resyncs_before = resyncs_min();
    relaxed_until_ns = $realtime + 3.0 * timeout_ns + 30_000.0;
    fork
      pulse_reset("core", 100.0);
      pulse_reset("link_tx", 100.0);
      pulse_reset("link_rx", 100.0);
      pulse_reset("utmi", 100.0);
      pulse_reset("hreset", 100.0);
    join
    ahb.write(REG_REPLAY_TIMEOUT, {16'h0, replay_timeout});
    wait_tunnels_up(resyncs_before);
  endtask

  // the reset start swept over transfers between clocks
  task automatic test_reset_sweep();
    logic [7:0] payload[$];
    bit         accepted;
    int         tx_before;
    int         rx_before;
    bring_up(16'd300);
    note("reset_sweep: utmi_rst_n over the end of an OUT packet");
    for (int step = 0; step < 24 && !failed; step++) begin
      make_payload(16, payload);
      fork
        host_send_out(0, 7'd90, 4'd1, payload, 0, accepted, 5);
        begin
          while (!(host0.send_requests == host0.send_done + 1 && host0.send_bytes.size() > 10
                   && host0.send_index >= host0.send_bytes.size() - 2))
            @(posedge utmi_clk);
          #(3.0 * step);
          pulse_reset("utmi", 100.0);
        end
      join
      #(5_000);
      wait_quiet(3.0 * timeout_ns + 20_000.0);
    end

    // core_rst_n held for 3 us: every proxy sees its tunnel in reset and answers NAK
    // A new REPLAY_TIMEOUT written meanwhile must reach the core once the reset is over: the
    // first RESYNC comes one new timeout after the release. The link is idle, so no frame may
    // arrive bad, and the frame counters must match the far end. Then two short core resets
    // with one far-end frame between them, which must be received once only.
    note("reset_sweep: tokens and a register write while core_rst_n is held");
    for (int round = 0; round < 2 && !failed; round++) begin
      int          resyncs_before;
      real         released;
      real         first;
      logic [31:0] value;
      // the far device frees no slot meanwhile, so the far end sends nothing of its own
      far_consumes = 0;
      #(2_000);
      resyncs_before = resyncs_min();
      make_payload(16, payload);
      ahb.write(REG_CRC_ERRORS, 0);
      ahb.write(REG_TX_FRAMES, 0);
      ahb.write(REG_RX_FRAMES, 0);
      tx_before = frames_seen_total();
      rx_before = frames_sent_total();
      if (round == 0) begin
        fork
          pulse_reset("core", 3_000.0);
          begin
            #(1_000);
            fork
              tokens_in_core_reset(0, payload);
              tokens_in_core_reset(1, payload);
              tokens_in_core_reset(2, payload);
              tokens_in_core_reset(3, payload);
              ahb.write(REG_REPLAY_TIMEOUT, 32'd450);
            join
          end
        join
        released = $realtime;
        set_timeout(16'd450);
        while (resyncs_min() == resyncs_before && !failed && $realtime - released < 3.0 * timeout_ns)
          #50;
        first = $realtime - released;
        note($sformatf("first RESYNC %0.0f ns after core_rst_n, timeout %0.0f ns", first, timeout_ns));
        if (first < 0.95 * timeout_ns || first > 2.5 * timeout_ns)
          fail($sformatf("first RESYNC %0.0f ns after core_rst_n with REPLAY_TIMEOUT %0.0f ns", first, timeout_ns));
      end
      else begin
        // one far-end frame between two short core resets: the receive FIFO holds just that
        // frame at the second reset
        int sent;
        real start;
        pulse_reset("core", 100.0);
        #(500);
        sent = frames_sent_total();
        far[0].credit_owed = 1;
        start = $realtime;
        while (frames_sent_total() == sent && !failed && $realtime - start < 2_000.0)
          #20;
        #(600);
        pulse_reset("core", 100.0);
      end
      wait_tunnels_up(resyncs_before);
      if (round == 0)
        out_packets(0, 7'd92, 2, 16, 2);
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      #(3_000);
      ahb.read(REG_CRC_ERRORS, value);
      if (value != 0)
        fail($sformatf("CRC_ERRORS reads %0d after a core reset with the link idle", value));
      ahb.read(REG_TX_FRAMES, value);
      if (int'(value) != frames_seen_total() - tx_before)
        fail($sformatf("TX_FRAMES reads %0d after the core reset, the far end saw %0d frames", value,
                       frames_seen_total() - tx_before));
      ahb.read(REG_RX_FRAMES, value);
      if (int'(value) != frames_sent_total() - rx_before)
        fail($sformatf("RX_FRAMES reads %0d after the core reset, the far end sent %0d tunnel frames", value,
                       frames_sent_total() - rx_before));
      far_consumes = 1;
    end

    if (!failed)
      sweep_core_over_out();

    // The far end's IN frame is 23 words on the wire, so steps of 8 ns from its start word
    // put the reset before, inside and after its arrival. It must reach the host once.
    note("reset_sweep: link_rx_rst_n over the arrival of an IN frame");
    for (int step = 0; step < 36 && !failed; step++) begin
      real start;
      queue_in(1, 7'd91, 4'd1, 64);
      start = $realtime;
      while (!(far_side.current_frame != null && far_side.current_source == 1 && far_side.words_out > 0)
             && !failed && $realtime - start < 20_000.0)
        @(posedge link_rx_clk);
      #(8.0 * step);
      pulse_reset("link_rx", 100.0);
      in_packets(1, 7'd91, 4'd1, 1);
      wait_quiet(3.0 * timeout_ns + 20_000.0);
    end

    if (!failed)
      sweep_link_tx_shut();
    if (!failed)
      sweep_first_cycle_access();
    if (!failed)
      sweep_hreset_copy();
    if (!failed)
      sweep_hreset_count();
    if (!failed)
      sweep_utmi_clock_stop();
    if (!failed)
      sweep_link_tx_frame_start();
    if (!failed)
      sweep_link_tx_tunnel_frame();
    if (!failed)
      sweep_clock_stop_second_reset();
    if (!failed)
      sweep_flush_in_packet();
  endtask

  // hreset_n started in 20 steps of 8 ns after writes of REPLAY_TIMEOUT and DRR_QUANTUM, over
  // their copy to the core. Both read their reset values after the release, and the bench's
  // timeout, written in the first hclk cycle after it, reads back. Last, with the acknowledgments
  // for tunnel 3 lost for one and a half timeouts, tunnel 3 must replay, and the far end checks
  // that the go-back waited a full timeout: the core must hold the bench's value, neither the
  // 150 of the cut copies nor the reset value.
  task automatic sweep_hreset_copy();
    logic [31:0] rdata[$];
    bit          error[$];
    int          waits[$];
    int          replays_before;
    logic [31:0] timeout_word;
    timeout_word = {16'h0, replay_timeout};
    note("reset_sweep: hreset_n over a configuration copy");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    for (int step = 0; step < 20 && !failed; step++) begin
      ahb.write(REG_REPLAY_TIMEOUT, 32'd150);
      ahb.write(REG_DRR_QUANTUM, 32'h0000_0090);
      #(8.0 * step);
      pulse_reset("hreset", 100.0);
      ahb.run({REG_REPLAY_TIMEOUT, REG_DRR_QUANTUM, REG_REPLAY_TIMEOUT, REG_REPLAY_TIMEOUT},
              {1'b0, 1'b0, 1'b1, 1'b0}, {3'd2, 3'd2, 3'd2, 3'd2}, {32'h0, 32'h0, timeout_word, 32'h0},
              rdata, error, waits, 1);
      if (error[0] || error[1] || error[2] || error[3])
        fail("AHB access right after hreset_n answered ERROR");
      else if (rdata[0] != 32'h0000_1000 || rdata[1] != 32'h0000_0086)
        fail($sformatf("REPLAY_TIMEOUT %08x and DRR_QUANTUM %08x after hreset_n, reset values 00001000 and 00000086",
                       rdata[0], rdata[1]));
      else if (rdata[3] != {16'h0, replay_timeout})
        fail($sformatf("REPLAY_TIMEOUT written in the first cycle after hreset_n reads %08x", rdata[3]));
    end
    if (failed) return;

    replays_before = far[3].replays_seen;
    far_side.drop_theirs[3] = 1000;
    fork
      out_packets(3, 7'd95, 2, 40, 1);
      begin
        #(1.5 * timeout_ns + 3000.0);
        far_side.drop_theirs[3] = 0;
      end
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (far[3].replays_seen == replays_before && !failed)
      fail("tunnel 3 did not replay with its acknowledgments lost after the hreset_n sweep");
  endtask

  // hreset_n started in 25 steps of 8 ns from the start word of our DATA frame for an OUT
  // packet, so that it falls before, while and after the frame's TX_FRAMES event and the
  // RX_FRAMES events of the far end's answers cross to hclk. The counters restart from zero, and
  // an event inside the reset or the crossing handshake after it (about 0.3 us) may be lost. So
  // TX_FRAMES must hold at least the frames that ended at the far end 500 ns or more after the
  // release, and at most those that ended after the reset fell. RX_FRAMES must hold at least the
  // far end's frames that left the wire 400 ns or more after the release, and at most those that
  // left it after 200 ns before the reset fell. Afterwards both count exactly again.
  task automatic sweep_hreset_count();
    logic [7:0]  payload[$];
    logic [31:0] value;
    bit          accepted;
    int          tx_before;
    int          rx_before;
    note("reset_sweep: hreset_n over a TX_FRAMES and RX_FRAMES event");
    for (int step = 0; step < 25 && !failed; step++) begin
      real fell;
      real released;
      int  lowest;
      int  highest;
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      #(1_000);
      make_payload(16, payload);
      fork
        host_send_out(0, 7'd95, 4'd1, payload, 0, accepted);
        begin
          while (!(pcs_tx_ctrl == PCS_K_LANE0 && pcs_tx_data == PCS_START) && !failed)
            @(posedge link_tx_clk);
          #(8.0 * step);
          fell = $realtime;
          pulse_reset("hreset", 100.0);
          released = $realtime;
          ahb.write(REG_REPLAY_TIMEOUT, {16'h0, replay_timeout});
        end
      join
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      #(2_000);
      ahb.read(REG_TX_FRAMES, value);
      lowest  = ends_after(far_side.seen_end_ns, released + 500.0);
      highest = ends_after(far_side.seen_end_ns, fell);
      if (int'(value) < lowest || int'(value) > highest)
        fail($sformatf("TX_FRAMES reads %0d after hreset_n, expected %0d to %0d", value, lowest, highest));
      ahb.read(REG_RX_FRAMES, value);
      lowest  = ends_after(far_side.sent_end_ns, released + 400.0);
      highest = ends_after(far_side.sent_end_ns, fell - 200.0);
      if (int'(value) < lowest || int'(value) > highest)
        fail($sformatf("RX_FRAMES reads %0d after hreset_n, expected %0d to %0d", value, lowest, highest));
    end
    if (failed) return;

    ahb.write(REG_TX_FRAMES, 0);
    ahb.write(REG_RX_FRAMES, 0);
    tx_before = frames_seen_total();
    rx_before = frames_sent_total();
    port_round(7'd95);
    #(2_000);
    ahb.read(REG_TX_FRAMES, value);
    if (int'(value) != frames_seen_total() - tx_before)
      fail($sformatf("TX_FRAMES reads %0d after the hreset_n sweep, the far end saw %0d frames", value,
                     frames_seen_total() - tx_before));
    ahb.read(REG_RX_FRAMES, value);
    if (int'(value) != frames_sent_total() - rx_before)
      fail($sformatf("RX_FRAMES reads %0d after the hreset_n sweep, the far end sent %0d frames", value,
                     frames_sent_total() - rx_before));
  endtask

  // A first through frame with no reset shows when its start word leaves. Then link_tx_rst_n
  // is started in 24 steps of 8 ns from the cycle in which the neighbour offers the frame, so
  // that it falls before the mux takes the first word, while the first words are in the
  // transmit FIFO, and after the start word has left. Words of a frame under way are dropped, so
  // after the release pcs_tx must carry no frame word without its start word, the frame arrives
  // whole or not at all, and a through frame and an OUT packet after it pass.
  task automatic sweep_link_tx_frame_start();
    note("reset_sweep: link_tx_rst_n over the start of a through frame");
    for (int step = 0; step < 25 && !failed; step++) begin
      int  east;
      real offered;
      real released;
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      east = thru_east_count;
      @(posedge core_clk);
      #(1.0);
      offered = $realtime;
      queue_east(64, 0);
      if (step == 0) begin
        while (!(pcs_tx_ctrl == PCS_K_LANE0 && pcs_tx_data == PCS_START) && !failed)
          @(posedge link_tx_clk);
        note($sformatf("start word on pcs_tx %0.0f ns after the offer", $realtime - offered));
        wait_quiet(3.0 * timeout_ns + 20_000.0);
        continue;
      end
      #(8.0 * (step - 1));
      note($sformatf("reset_sweep: link_tx_rst_n %0.0f ns after the offer", $realtime - offered));
      pulse_reset("link_tx", 100.0);
      released = $realtime;
      far_side.tx_relaxed_until_ns = released;
      relaxed_until_ns = released;
      thru_loss_until_ns = released;
      #(3_000);
      if (thru_east_count == east)
        thru_to_east.delete();
      east = thru_east_count;
      queue_east(16, 0);
      out_packets(step % 4, 7'd95, 1, 64, 1);
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      if (thru_east_count != east + 1 && !failed)
        fail("through frame after link_tx_rst_n not delivered whole");
    end
  endtask

  // A tunnel frame cut the same way. link_tx_rst_n starts in ten steps of 8 ns from the start
  // word of a 66-word DATA frame, while the mux still writes the frame and its first words wait
  // in the transmit FIFO, and at two later points. No frame word may follow the release without
  // its start word, and the frame must not reach the far end whole before the tunnel's replay,
  // which must bring the packet over once. A through frame and a new packet from the same tunnel
  // pass afterwards.
  task automatic sweep_link_tx_tunnel_frame();
    logic [7:0] payload[$];
    bit         accepted;
    note("reset_sweep: link_tx_rst_n over a tunnel frame in the transmit FIFO");
    for (int step = 0; step < 12 && !failed; step++) begin
      int  port;
      int  data_before;
      int  delivered;
      int  east;
      real after;
      real released;
      port  = step % 4;
      after = step < 10 ? 8.0 * step : (step == 10 ? 300.0 : 560.0);
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      data_before = far_side.frames_seen[port][FRAME_DATA];
      delivered   = out_delivered_count[port];
      make_payload(240, payload);
      fork
        host_send_out(port, 7'd95, 4'd1, payload, 0, accepted, 5);
        begin
          while (!(pcs_tx_ctrl == PCS_K_LANE0 && pcs_tx_data == PCS_START) && !failed)
            @(posedge link_tx_clk);
          #(after);
          note($sformatf("reset_sweep: link_tx_rst_n %0.0f ns after the start word of tunnel %0d", after, port));
          pulse_reset("link_tx", 100.0);
          released = $realtime;
          far_side.tx_relaxed_until_ns = released;
          relaxed_until_ns = released;
          thru_loss_until_ns = released;
        end
      join
      if (failed) return;
      if (!accepted) begin
        fail($sformatf("port %0d OUT packet for the cut tunnel frame not accepted", port));
        return;
      end

      // the cut frame is gone, and the replay comes only after a timeout
      if ($realtime < released + 1_200.0)
        #(released + 1_200.0 - $realtime);
      if (far_side.frames_seen[port][FRAME_DATA] != data_before) begin
        fail($sformatf("tunnel %0d DATA frame cut by link_tx_rst_n arrived whole", port));
        return;
      end
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      if (out_delivered_count[port] != delivered + 1 && !failed) begin
        fail($sformatf("tunnel %0d packet of the cut frame delivered %0d times", port,
                       out_delivered_count[port] - delivered));
        return;
      end

      east = thru_east_count;
      queue_east(16, 0);
      out_packets(port, 7'd95, 1, 64, 1);
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      if (thru_east_count != east + 1 && !failed)
        fail("through frame after the cut tunnel frame not delivered whole");
      if (out_delivered_count[port] != delivered + 2 && !failed)
        fail($sformatf("tunnel %0d packet after the cut tunnel frame not delivered", port));
    end
  endtask

  // A clock stops while the reset handshakes of its crossings are open, and a second reset
  // comes before it runs again. The halves on the stopped clock must finish their handshakes
  // when it returns, and traffic through every crossing must pass afterwards.
  // - link_rx_clk: the far end sends nothing while it is stopped, so RX_FRAMES, cleared before
  //   the stop, may not exceed the frames the far end sent, and may miss only those sent before
  //   its relaxed window after link_rx_rst_n ends, while our aligner may still be unlocked. A
  //   receive FIFO whose stopped write half kept its old pointer would hand old frames to the
  //   core again.
  // - link_tx_clk: a transmit FIFO half that kept its old pointer would send old words.
  // - core_clk: it stops over resets of the other domains, and the tunnels do not restart, so
  //   OUT and IN data, through frames both ways and the frame counters must go on exactly.
  // - hclk: the core copy of the configuration returns to its reset values at the core reset,
  //   and the stopped half must send REPLAY_TIMEOUT again, so tunnel 3 must replay in time with
  //   its acknowledgments lost. The two rounds with a second core reset differ in the parity of
  //   the copies sent before, since a copy can be taken again by chance of the toggle's parity.
  //   hreset_n is released on an hclk edge, so the clock runs again inside it.
  task automatic sweep_clock_stop_second_reset();
    localparam int ROUNDS = 9;
    string       stopped[ROUNDS];
    string       first[ROUNDS];
    string       second[ROUNDS];
    logic [31:0] value;
    stopped = '{"link_rx_clk", "link_rx_clk", "link_rx_clk", "link_tx_clk", "core_clk", "core_clk", "hclk", "hclk",
                "hclk"};
    first   = '{"core", "core", "link_rx", "core", "utmi", "link_tx", "core", "core", "core"};
    second  = '{"link_rx", "core", "core", "core", "link_rx", "utmi", "core", "core", "hreset"};
    for (int round = 0; round < ROUNDS && !failed; round++) begin
      real stopped_at;
      int resyncs_before;
      int tx_before;
      int rx_before;
      int west;
      int east;
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      if (round == 7)
        ahb.write(REG_DRR_QUANTUM, 32'h0000_0087);
      #(2.0 * timeout_ns);
      note($sformatf("reset_sweep: %s stopped over %s_rst_n, then %s", stopped[round], first[round],
                     second[round] == "hreset" ? "hreset_n" : {second[round], "_rst_n"}));
      ahb.write(REG_RX_FRAMES, 0);
      rx_before = frames_sent_total();
      resyncs_before = resyncs_min();
      stopped_at = $realtime;
      ahb.write(REG_TX_FRAMES, 0);
      tx_before = frames_seen_total();
      case (stopped[round])
        "link_rx_clk": link_rx_stop = 1;
        "link_tx_clk": link_tx_stop = 1;
        "core_clk":    core_stop = 1;
        default:       hclk_stop = 1;
      endcase
      #(500);
      pulse_reset(first[round], 100.0);
      #(1_000);
      if (second[round] == "hreset") begin
        fork
          pulse_reset("hreset", 100.0);
          begin
            #(1_000);
            hclk_stop = 0;
          end
        join
        ahb.write(REG_REPLAY_TIMEOUT, {16'h0, replay_timeout});
      end
      else begin
        pulse_reset(second[round], 100.0);
        #(2_000);
        link_rx_stop = 0;
        link_tx_stop = 0;
        core_stop    = 0;
        hclk_stop    = 0;
      end
      if (first[round] == "core")
        wait_tunnels_up(resyncs_before);
      while (relaxed($realtime) && !failed)
        #500;
      if (failed) return;

      if (stopped[round] != "hclk") begin
        real clean_from;
        clean_from = far_side.rx_relaxed_until_ns > stopped_at ? far_side.rx_relaxed_until_ns : stopped_at;
        west = thru_west_count;
        east = thru_east_count;
        queue_west(32, 4'd1, 0, 0);
        queue_east(16, 0);
        port_round(7'd94);
        if (thru_west_count != west + 1 && !failed)
          fail($sformatf("through frame from the link not delivered after the %s stop", stopped[round]));
        if (thru_east_count != east + 1 && !failed)
          fail($sformatf("through frame to the link not delivered after the %s stop", stopped[round]));
        #(2_000);
        if (stopped[round] == "core_clk") begin
          ahb.read(REG_TX_FRAMES, value);
          if (int'(value) != frames_seen_total() - tx_before && !failed)
            fail($sformatf("TX_FRAMES reads %0d over the core_clk stop, the far end saw %0d frames", value,
                           frames_seen_total() - tx_before));
        end
        if (stopped[round] == "link_rx_clk") begin
          int lowest;
          int highest;
          lowest  = ends_after(far_side.sent_end_ns, clean_from);
          highest = frames_sent_total() - rx_before;
          ahb.read(REG_RX_FRAMES, value);
          if ((int'(value) < lowest || int'(value) > highest) && !failed)
            fail($sformatf("RX_FRAMES reads %0d over the link_rx_clk stop, the far end sent %0d to %0d frames",
                           value, lowest, highest));
        end
      end
      else begin
        int replays_before;
        int dropped;
        ahb.write(REG_TX_FRAMES, 0);
        ahb.write(REG_RX_FRAMES, 0);
        tx_before = frames_seen_total();
        rx_before = frames_sent_total();
        replays_before = far[3].replays_seen;
        far_side.drop_theirs[3] = 1000;
        fork
          out_packets(3, 7'd94, 1, 40, 1);
          begin
            #(1.5 * timeout_ns + 3000.0);
            dropped = 1000 - far_side.drop_theirs[3];
            far_side.drop_theirs[3] = 0;
          end
        join
        wait_quiet(3.0 * timeout_ns + 20_000.0);
        if (far[3].replays_seen == replays_before && !failed)
          fail("tunnel 3 did not replay with its acknowledgments lost after the hclk stop");
        #(2_000);
        ahb.read(REG_TX_FRAMES, value);
        if (int'(value) != frames_seen_total() - tx_before && !failed)
          fail($sformatf("TX_FRAMES reads %0d after the hclk stop, the far end saw %0d frames", value,
                         frames_seen_total() - tx_before));
        ahb.read(REG_RX_FRAMES, value);
        if (int'(value) != frames_sent_total() - rx_before - dropped && !failed)
          fail($sformatf("RX_FRAMES reads %0d after the hclk stop, the far end sent %0d frames and dropped %0d",
                         value, frames_sent_total() - rx_before, dropped));
      end
    end
    ahb.write(REG_DRR_QUANTUM, 32'h0000_0086);
  endtask

  // An access at the ports in the first cycle after utmi_rst_n, link_rx_rst_n and
  // link_tx_rst_n. After utmi_rst_n the proxies refuse OUT, PING and SETUP until the tunnels'
  // CREDIT notices arrive and hold no slot, so a token that starts in the first utmi_clk cycle
  // gets NAK or no answer, SETUP never an answer. A far-end IN frame whose start word comes in
  // the first link_rx_clk cycle may be lost with the aligner still unlocked, and the replay must
  // bring it to the host once. A through frame and an OUT packet offered in the first core cycle
  // after link_tx_rst_n wait for the handshake and leave on pcs_tx whole.
  task automatic sweep_first_cycle_access();
    logic [7:0] payload[$];
    int         east;
    real        released;

    note("reset_sweep: a token on every port in the first utmi_clk cycle after utmi_rst_n");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    make_payload(16, payload);
    host0.send_hold = 1;
    host1.send_hold = 1;
    host2.send_hold = 1;
    host3.send_hold = 1;
    @(posedge utmi_clk);
    #(2.0);
    utmi_rst_n = 1'b0;
    relaxed_until_ns = $realtime + 5_100.0;
    for (int t = 0; t < 4; t++) begin
      far[t].strict_credit = 0;
      in_flushed(t);
      credit_loose[t] = 1;
    end
    in_loss_until_ns = $realtime + 3_100.0;
    hosts_forget();
    fork
      first_token(0, PID_PING, payload);
      first_token(1, PID_OUT, payload);
      first_token(2, PID_IN, payload);
      first_token(3, PID_SETUP, payload);
      begin
        #(100.0);
        utmi_rst_n = 1'b1;
        host0.send_hold = 0;
        host1.send_hold = 0;
        host2.send_hold = 0;
        host3.send_hold = 0;
      end
    join
    while (relaxed($realtime) && !failed)
      #500;
    port_round(7'd95);
    if (!failed)
      first_token_context();

    note("reset_sweep: a far-end IN frame in the first link_rx_clk cycle after link_rx_rst_n");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    far_side.sending = 0;
    queue_in(1, 7'd95, 4'd3, 64);
    @(posedge link_rx_clk);
    #(3.0);
    fork
      pulse_reset("link_rx", 100.0);
      begin
        #(100.0);
        far_side.sending = 1;
      end
    join
    in_packets(1, 7'd95, 4'd3, 1);
    wait_quiet(3.0 * timeout_ns + 20_000.0);

    note("reset_sweep: a through frame and an OUT packet in the first core cycle after link_tx_rst_n");
    east = thru_east_count;
    @(posedge link_tx_clk);
    #(3.0);
    pulse_reset("link_tx", 100.0);
    released = $realtime;
    far_side.tx_relaxed_until_ns = released;
    thru_loss_until_ns = released;
    relaxed_until_ns = released;
    queue_east(16, 0);
    out_packets(0, 7'd95, 1, 64, 1);
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    if (thru_east_count != east + 1 && !failed)
      fail("through frame offered in the first core cycle after link_tx_rst_n not delivered whole");
  endtask

  task automatic first_token(int port, logic [7:0] pid, logic [7:0] payload[$]);
    int         answer;
    bit         toggle;
    logic [7:0] data[$];
    case (pid)
      PID_PING:
        case (port)
          0: host0.ping_transaction(7'd95, 4'd1, answer);
          1: host1.ping_transaction(7'd95, 4'd1, answer);
          2: host2.ping_transaction(7'd95, 4'd1, answer);
          default: host3.ping_transaction(7'd95, 4'd1, answer);
        endcase
      PID_IN:
        case (port)
          0: host0.in_transaction(7'd95, 4'd1, 1'b1, answer, toggle, data);
          1: host1.in_transaction(7'd95, 4'd1, 1'b1, answer, toggle, data);
          2: host2.in_transaction(7'd95, 4'd1, 1'b1, answer, toggle, data);
          default: host3.in_transaction(7'd95, 4'd1, 1'b1, answer, toggle, data);
        endcase
      default:
        case (port)
          0: host0.out_transaction(pid, 7'd95, 4'(pid != PID_SETUP), 1'b0, payload, 0, answer);
          1: host1.out_transaction(pid, 7'd95, 4'(pid != PID_SETUP), 1'b0, payload, 0, answer);
          2: host2.out_transaction(pid, 7'd95, 4'(pid != PID_SETUP), 1'b0, payload, 0, answer);
          default: host3.out_transaction(pid, 7'd95, 4'(pid != PID_SETUP), 1'b0, payload, 0, answer);
        endcase
    endcase
    note($sformatf("port %0d token %02x in the first utmi_clk cycle after utmi_rst_n: %s", port, pid,
                   host0.answer_name(answer)));
    if (answer != host0.ANSWER_NONE && (answer != host0.ANSWER_NAK || pid == PID_SETUP))
      fail($sformatf("port %0d token %02x in the first utmi_clk cycle after utmi_rst_n got %s", port, pid,
                     host0.answer_name(answer)));
  endtask

  // The SETUP in the first utmi_clk cycle took a context on port 3, answered or not, and
  // port_round took two more, so five new endpoints fill the eight. A sixth new one, the
  // ninth context, is refused and counted once, and the first SETUP's endpoint still holds its
  // context. A utmi_rst_n then frees them for the later steps.
  task automatic first_token_context();
    logic [7:0]  payload[$];
    logic [31:0] base;
    int          answer;
    bit          accepted;
    note("reset_sweep: port 3 fills its contexts after the token in the first utmi_clk cycle");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    ahb.read(REG_CONTEXT_OVERFLOW, base);
    make_payload(16, payload);
    for (int k = 0; k < EP_CONTEXTS - 3 && !failed; k++) begin
      host_send_out(3, 7'd95, 4'(3 + k), payload, 0, accepted, 40);
      if (!accepted && !failed)
        fail($sformatf("port 3 OUT to endpoint %0d not accepted with %0d contexts taken", 3 + k, 3 + k));
    end
    if (failed) return;
    host3.out_transaction(PID_OUT, 7'd95, 4'(3 + EP_CONTEXTS - 3), 1'b0, payload, 0, answer);
    if (answer != host3.ANSWER_NAK)
      fail($sformatf("port 3 OUT to a ninth endpoint after the first-cycle SETUP got %s", host3.answer_name(answer)));
    #(200);
    expect_register(REG_CONTEXT_OVERFLOW, base + 1, "CONTEXT_OVERFLOW after the ninth endpoint on port 3");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    make_payload(8, payload);
    host_send_out(3, 7'd95, 4'd0, payload, 1, accepted, 40);
    if (!accepted && !failed)
      fail("port 3 SETUP to the endpoint of the first-cycle SETUP not accepted with every context in use");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    // the SETUP is taken, and its IN context, which it must allocate, is counted as refused
    expect_register(REG_CONTEXT_OVERFLOW, base + 2, "CONTEXT_OVERFLOW after the SETUP on a held context");
    pulse_reset("utmi", 100.0);
    while (relaxed($realtime) && !failed)
      #500;
  endtask

  // OUT and IN data on every port
  task automatic port_round(logic [6:0] address);
    for (int t = 0; t < 4; t++)
      queue_in(t, address, 4'd2, 48);
    fork
      out_packets(0, address, 1, 48, 1);
      out_packets(1, address, 1, 48, 1);
      out_packets(2, address, 1, 48, 1);
      out_packets(3, address, 1, 48, 1);
      in_packets(0, address, 4'd2, 1);
      in_packets(1, address, 4'd2, 1);
      in_packets(2, address, 4'd2, 1);
      in_packets(3, address, 4'd2, 1);
    join
    wait_quiet(3.0 * timeout_ns + 20_000.0);
  endtask

  // utmi_clk stops while the handshakes of a core reset are open, and a second reset comes
  // before it runs again: another core reset, then utmi_rst_n itself. The utmi halves finish
  // the handshakes once their clock runs, and every port moves data both ways afterwards.
  task automatic sweep_utmi_clock_stop();
    string second[2];
    second = '{"core", "utmi"};
    for (int round = 0; round < 2 && !failed; round++) begin
      int resyncs_before;
      note($sformatf("reset_sweep: utmi_clk stopped over a core reset, then a %s reset", second[round]));
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      #(2.0 * timeout_ns);
      resyncs_before = resyncs_min();
      utmi_stop = 1;
      #(500);
      pulse_reset("core", 100.0);
      #(1_000);
      pulse_reset(second[round], 100.0);
      #(2_000);
      utmi_stop = 0;
      wait_tunnels_up(resyncs_before);
      while (relaxed($realtime) && !failed)
        #500;
      // the endpoints of the link_tx step, so that no port runs out of contexts
      for (int t = 0; t < 4; t++)
        queue_in(t, 7'd94, 4'd2, 48);
      fork
        out_packets(0, 7'd94, 2, 48, 1);
        out_packets(1, 7'd94, 2, 48, 1);
        out_packets(2, 7'd94, 2, 48, 1);
        out_packets(3, 7'd94, 2, 48, 1);
        in_packets(0, 7'd94, 4'd2, 1);
        in_packets(1, 7'd94, 4'd2, 1);
        in_packets(2, 7'd94, 4'd2, 1);
        in_packets(3, 7'd94, 4'd2, 1);
      join
      wait_quiet(3.0 * timeout_ns + 20_000.0);
    end
  endtask

  // words other than idle on pcs_tx while the link_tx step watches
  bit link_tx_watch;
  int link_tx_words;
  initial begin
    link_tx_watch = 0;
    link_tx_words = 0;
  end

  always @(posedge link_tx_clk)
    if (link_tx_watch && link_tx_rst_n && !(pcs_tx_ctrl == PCS_K_LANE0 && pcs_tx_data == PCS_IDLE))
      link_tx_words++;

  // A through frame offered back to back fills the transmit FIFO, and the link region's gate
  // closes a few cycles after the mux has written its last word, while the FIFO still drains.
  // link_tx_rst_n then comes with words left in the FIFO and the write side's clock stopped.
  // The words are lost, pcs_tx must idle until new traffic wakes the region, and the traffic
  // after it must pass whole with no relaxed window. In the last two steps a second reset comes
  // while the write side still waits for its clock: link_tx_rst_n again, then core_rst_n.
  localparam real LINK_TX_QUIET_NS = 2_000.0;

  task automatic sweep_link_tx_shut();
    note("reset_sweep: link_tx_rst_n with words in the transmit FIFO and the link gate shut");
    for (int step = 0; step < 4 && !failed; step++) begin
      int  east;
      int  taken;
      real released;
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      #(2.0 * timeout_ns);
      east  = thru_east_count;
      taken = neighbour.frames_taken;
      queue_east(128, 0);
      while (neighbour.frames_taken == taken && !failed)
        @(posedge core_clk);
      #(110.0 + 30.0 * step);
      pulse_reset("link_tx", 100.0);
      released = $realtime;

      // the frame was cut on pcs_tx, so the far end may not see it
      thru_to_east.delete();
      far_side.tx_relaxed_until_ns = released;
      thru_loss_until_ns = released;
      relaxed_until_ns = released;
      link_tx_words = 0;
      link_tx_watch = 1;
      #(LINK_TX_QUIET_NS);
      link_tx_watch = 0;
      if (link_tx_words != 0) begin
        fail($sformatf("%0d words on pcs_tx in the %0.0f ns after link_tx_rst_n with nothing offered",
                       link_tx_words, LINK_TX_QUIET_NS));
        return;
      end
      if (thru_east_count != east) begin
        fail("the through frame arrived whole, so the transmit FIFO was empty at link_tx_rst_n");
        return;
      end

      // second reset with the link gate still shut
      if (step == 2) begin
        note("reset_sweep: a second link_tx_rst_n before the link gate opens");
        pulse_reset("link_tx", 100.0);
        released = $realtime;
        far_side.tx_relaxed_until_ns = released;
        thru_loss_until_ns = released;
        relaxed_until_ns = released;
      end
      else if (step == 3) begin
        int resyncs_before;
        note("reset_sweep: core_rst_n before the link gate opens");
        resyncs_before = resyncs_min();
        pulse_reset("core", 100.0);
        wait_tunnels_up(resyncs_before);
      end

      // the link recovers: a through frame, an OUT packet on every port and an IN frame
      queue_east(16, 0);
      fork
        out_packets(0, 7'd94, 1, 64, 1);
        out_packets(1, 7'd94, 1, 64, 1);
        out_packets(2, 7'd94, 1, 64, 1);
        out_packets(3, 7'd94, 1, 64, 1);
      join
      queue_in(step, 7'd94, 4'd2, 32);
      in_packets(step, 7'd94, 4'd2, 1);
      wait_quiet(3.0 * timeout_ns + 20_000.0);
      if (thru_east_count != east + 1)
        fail("through frame after link_tx_rst_n not delivered");
    end
  endtask


  // core_rst_n for 100 ns started in 24 steps of 8 ns from the last bytes of an OUT packet, so
  // that it falls before, while and after the trailer is written and crosses into the tunnel.
  // The packet may be lost with the restart, and the next one must reach the far end once.
  task automatic sweep_core_over_out();
    logic [7:0] payload[$];
    bit         accepted;
    note("reset_sweep: core_rst_n over the end of an OUT packet");
    for (int step = 0; step < 24 && !failed; step++) begin
      int resyncs_before;
      resyncs_before = resyncs_min();
      make_payload(16, payload);
      fork
        host_send_out(0, 7'd92, 4'd1, payload, 0, accepted, 40);
        begin
          while (!(host0.send_requests == host0.send_done + 1 && host0.send_bytes.size() > 10
                   && host0.send_index >= host0.send_bytes.size() - 2))
            @(posedge utmi_clk);
          #(8.0 * step);
          pulse_reset("core", 100.0);
        end
      join
      wait_tunnels_up(resyncs_before);
      out_packets(0, 7'd92, 1, 16, 1);
      wait_quiet(3.0 * timeout_ns + 20_000.0);
    end
  endtask

  // The far end restarts seven times while the host sends a 512-byte OUT packet, 65 bytes apart,
  // and sends its RESYNC at once each time. Our tunnel sends FLUSH at the first RESYNC, and the
  // packet is lost. The flush mark must go behind the packet's trailer, and the FLUSH for the
  // later restarts must wait for that mark. The host sends the packet again, and it must reach
  // the far end. A mark written inside the packet can be lost to a data word in the same cycle,
  // and then the tunnel drops every later packet of the port. The PHY model sends a byte in every
  // cycle here, so a packer that wrote its marks at once would meet each FLUSH one byte lane
  // further on, and so the cycle that loses the mark within four restarts. The ports start 16
  // bytes apart, so that their RESYNCs do not leave together.
  task automatic sweep_flush_in_packet();
    note("reset_sweep: FLUSH inside an OUT packet");
    wait_quiet(3.0 * timeout_ns + 20_000.0);
    while (relaxed($realtime) && !failed)
      #500;
    host_rx_stalls(0);
    for (int round = 0; round < 2 && !failed; round++) begin
      fork
        flush_in_packet(0, 16 + round);
        flush_in_packet(1, 32 + round);
        flush_in_packet(2, 48 + round);
        flush_in_packet(3, 64 + round);
      join
      wait_quiet(3.0 * timeout_ns + 20_000.0);
    end
    host_rx_stalls(1);
  endtask

  function automatic void host_rx_stalls(bit on);
    host0.rx_stalls = on;
    host1.rx_stalls = on;
    host2.rx_stalls = on;
    host3.rx_stalls = on;
  endfunction

  // the host is this many bytes into a DATA packet
  function automatic bit host_in_data(int port, int bytes);
    case (port)
      0: return host0.send_requests == host0.send_done + 1 && host0.send_bytes.size() > 100
                && host0.send_index >= bytes;
      1: return host1.send_requests == host1.send_done + 1 && host1.send_bytes.size() > 100
                && host1.send_index >= bytes;
      2: return host2.send_requests == host2.send_done + 1 && host2.send_bytes.size() > 100
                && host2.send_index >= bytes;
      default: return host3.send_requests == host3.send_done + 1 && host3.send_bytes.size() > 100
                      && host3.send_index >= bytes;
    endcase
  endfunction

  task automatic flush_in_packet(int port, int first);
    logic [7:0] payload[$];
    bit         accepted;
    make_payload(512, payload);
    fork
      host_send_out(port, 7'd89, 4'd1, payload, 0, accepted, 400);
      for (int restart = 0; restart < 7 && !failed; restart++) begin
        while (!host_in_data(port, first + 65 * restart) && !failed)
          @(posedge utmi_clk);
        // restarted one timeout ago, so its RESYNC leaves at once
        far[port].start_resync($realtime - far[port].timeout_ns);
        tunnel_flushed(port, $realtime);
      end
    join
    if (!accepted && !failed)
      fail($sformatf("port %0d OUT after a FLUSH inside the packet not accepted", port));
    wait_delivered(port, "OUT after a FLUSH inside the packet");
  endtask

  task automatic tokens_in_core_reset(int port, logic [7:0] payload[$]);
    int answer;
    case (port)
      0: host0.out_transaction(PID_OUT, 7'd93, 4'd1, 1'b0, payload, 0, answer);
      1: host1.out_transaction(PID_OUT, 7'd93, 4'd1, 1'b0, payload, 0, answer);
      2: host2.out_transaction(PID_OUT, 7'd93, 4'd1, 1'b0, payload, 0, answer);
      default: host3.out_transaction(PID_OUT, 7'd93, 4'd1, 1'b0, payload, 0, answer);
    endcase
    if (answer != host0.ANSWER_NAK)
      fail($sformatf("port %0d OUT during core_rst_n got %s", port, host0.answer_name(answer)));
    case (port)
      0: host0.ping_transaction(7'd93, 4'd1, answer);
      1: host1.ping_transaction(7'd93, 4'd1, answer);
      2: host2.ping_transaction(7'd93, 4'd1, answer);
      default: host3.ping_transaction(7'd93, 4'd1, answer);
    endcase
    if (answer != host0.ANSWER_NAK)
      fail($sformatf("port %0d PING during core_rst_n got %s", port, host0.answer_name(answer)));
  endtask

  initial begin
    traffic_on = 0;
    thru_loss_until_ns = 0;
    in_loss_until_ns = 0;
  end

  function automatic void summary();
    note($sformatf("answers %0d/%0d/%0d/%0d", host0.answers_seen, host1.answers_seen, host2.answers_seen,
                   host3.answers_seen));
    note($sformatf("proxy latency shortest..longest per port: 0 %s, 1 %s, 2 %s, 3 %s utmi_clk cycles, bound %0d",
                   latency_range(host0.latency_seen_min, host0.latency_seen_max),
                   latency_range(host1.latency_seen_min, host1.latency_seen_max),
                   latency_range(host2.latency_seen_min, host2.latency_seen_max),
                   latency_range(host3.latency_seen_min, host3.latency_seen_max), PROXY_LATENCY_MAX));
    for (int t = 0; t < 4; t++)
      note($sformatf("tunnel %0d: OUT %0d packets %0d bytes, IN %0d packets %0d bytes, frames seen %0d/%0d/%0d/%0d, sent %0d, replays %0d seen %0d sent, NAKs %0d, duplicates %0d",
                     t, out_delivered_count[t], out_delivered_bytes[t], in_delivered_count[t], in_delivered_bytes[t],
                     far_side.frames_seen[t][1], far_side.frames_seen[t][2], far_side.frames_seen[t][3],
                     far_side.frames_seen[t][4], far_side.frames_sent[t], far[t] == null ? 0 : far[t].replays_seen,
                     far[t] == null ? 0 : far[t].replays_sent, far[t] == null ? 0 : far[t].naks_received,
                     far[t] == null ? 0 : far[t].duplicates_received));
    note($sformatf("through: %0d frames east, %0d west, %0d truncated; bad frames on pcs_tx %0d",
                   thru_east_count, thru_west_count, thru_truncated_count, far_side.bad_frames_seen));
  endfunction

  function automatic int ends_after(real ends[$], real since);
    int count;
    count = 0;
    foreach (ends[i])
      if (ends[i] >= since)
        count++;
    return count;
  endfunction

  // a port that answered nothing shows a dash
  function automatic string latency_range(int shortest, int longest);
    if (longest < 0)
      return "-";
    return $sformatf("%0d..%0d", shortest, longest);
  endfunction

  bit test_go = 0;
  bit test_done = 0;
  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end
  initial begin
    wait (test_go);
    if (test_name == "idle") begin
      test_idle();
      test_done = 1;
    end
  end
  initial begin
    wait (test_go);
    if (test_name == "link") begin
      test_link();
      test_done = 1;
    end
  end
  initial begin
    wait (test_go);
    if (test_name == "credits") begin
      test_credits();
      test_done = 1;
    end
  end
  initial begin
    wait (test_go);
    if (test_name == "through") begin
      test_through();
      test_done = 1;
    end
  end
  initial begin
    wait (test_go);
    if (test_name == "proxy") begin
      test_proxy();
      test_done = 1;
    end
  end
  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end
  initial begin
    wait (test_go);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      test_done = 1;
    end
  end
  initial begin
    wait (test_go);
    if (test_name == "outage") begin
      test_outage();
      test_done = 1;
    end
  end
  initial begin
    wait (test_go);
    if (test_name == "protocol") begin
      test_protocol();
      test_done = 1;
    end
  end
  initial begin
    wait (test_go);
    if (test_name == "thru_stop") begin
      test_thru_stop();
      test_done = 1;
    end
  end
  initial begin
    wait (test_go);
    if (test_name == "gates") begin
      test_gates();
      test_done = 1;
    end
  end

  initial begin
    failed = 0;
    relaxed_until_ns = 0;
    tunnel_reset_until_ns = 0;
    wait (seeded);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period));

    // Each test runs from an initial block of its own below, so that the
    // simulator builds each as a function of its own.
    if (!(test_name inside {"workload", "idle", "link", "credits", "through", "proxy", "resets", "reset_sweep", "outage", "protocol", "thru_stop", "gates"}))
      fail($sformatf("unknown test %s", test_name));
    else begin
      test_go = 1;
      wait (test_done);
    end

    summary();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
