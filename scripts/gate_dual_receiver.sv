// Gate check of the receiver: two receivers on the same random link stream, one with its
// write-side gate working and one with scan_en holding it open, must agree on every output in
// every cycle
`timescale 1ns/1ps

module gate_dual_receiver;
  import istres_pkg::*;
  logic core_clk = 0, link_rx_clk = 0;
  always #4.3475 core_clk = ~core_clk;
  always #5.0 link_rx_clk = ~link_rx_clk;

  logic core_rst_n = 0, core_raw_rst_n = 0, link_rx_rst_n = 0, link_rx_raw_rst_n = 0;
  logic [31:0] pcs_rx_data = PCS_IDLE_WORD;
  logic [3:0]  pcs_rx_ctrl = PCS_CTRL_K0;
  logic        pcs_rx_valid = 1, pcs_rx_locked = 0, thru_ready = 1;

  logic        rx_valid [2], rx_first [2], rx_end [2], rx_crc_ok [2], thru_valid [2], thru_last [2];
  logic [31:0] rx_data [2], thru_data [2];
  logic [1:0]  rx_tunnel [2];
  logic        link_up [2], thru_wake [2], link_wake [2], busy [2], crc_error [2], thru_truncated [2], frame_received [2];
  logic [3:0]  rx_wake [2];

  for (genvar i = 0; i < 2; i++) begin : g_dut
    receiver u_receiver (
      .clk(core_clk), .clk_free(core_clk), .rst_n(core_rst_n), .core_raw_rst_n(core_raw_rst_n),
      .link_rx_raw_rst_n(link_rx_raw_rst_n), .link_rx_clk(link_rx_clk), .link_rx_rst_n(link_rx_rst_n),
      .scan_en(i == 1),
      .pcs_rx_data(pcs_rx_data), .pcs_rx_ctrl(pcs_rx_ctrl), .pcs_rx_valid(pcs_rx_valid), .pcs_rx_locked(pcs_rx_locked),
      .rx_valid(rx_valid[i]), .rx_data(rx_data[i]), .rx_first(rx_first[i]), .rx_tunnel(rx_tunnel[i]),
      .rx_end(rx_end[i]), .rx_crc_ok(rx_crc_ok[i]),
      .thru_valid(thru_valid[i]), .thru_data(thru_data[i]), .thru_last(thru_last[i]), .thru_ready(thru_ready),
      .link_up(link_up[i]), .rx_wake(rx_wake[i]), .thru_wake(thru_wake[i]), .link_wake(link_wake[i]), .busy(busy[i]),
      .crc_error(crc_error[i]), .thru_truncated(thru_truncated[i]), .frame_received(frame_received[i]));
  end

  task automatic word(logic [31:0] data, logic [3:0] ctrl);
    do begin
      @(negedge link_rx_clk);
      pcs_rx_valid <= $urandom_range(0, 30) != 0;
      pcs_rx_data  <= data;
      pcs_rx_ctrl  <= ctrl;
    end while (!pcs_rx_valid);
  endtask

  task automatic link();
    forever begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(50, 2000) : $urandom_range(1, 8)) word(PCS_IDLE_WORD, PCS_CTRL_K0);
      if ($urandom_range(0, 40) == 0) word($urandom(), 4'($urandom()));
      else begin
        int length;
        length = $urandom_range(0, 3) == 0 ? $urandom_range(0, 130) : $urandom_range(0, 8);
        word(PCS_START_WORD, PCS_CTRL_K0);
        word({FRAME_DATA, 4'($urandom_range(0, 2)), 2'($urandom()), 14'd0, 8'(length)}, 4'd0);
        for (int w = 0; w < 4 + length + 1; w++) begin
          word($urandom(), 4'd0);
          if ($urandom_range(0, 100) == 0) word(PCS_IDLE_WORD, PCS_CTRL_K0);
        end
      end
    end
  endtask

  task automatic others();
    forever begin
      @(negedge core_clk);
      thru_ready <= $urandom_range(0, 7) != 0 && !($urandom_range(0, 2000) == 0);
    end
  endtask

  task automatic lock();
    forever begin
      repeat ($urandom_range(2000, 20000)) @(negedge link_rx_clk);
      pcs_rx_locked <= 0;
      repeat ($urandom_range(1, 200)) @(negedge link_rx_clk);
      pcs_rx_locked <= 1;
    end
  endtask

  task automatic resets();
    forever begin
      repeat ($urandom_range(20000, 60000)) @(negedge core_clk);
      if ($urandom_range(0, 1)) begin
        core_raw_rst_n <= 0; core_rst_n <= 0; repeat (20) @(negedge core_clk); core_raw_rst_n <= 1;
        repeat (2) @(negedge core_clk); core_rst_n <= 1;
      end else begin
        link_rx_raw_rst_n <= 0; link_rx_rst_n <= 0; repeat (20) @(negedge link_rx_clk); link_rx_raw_rst_n <= 1;
        repeat (2) @(negedge link_rx_clk); link_rx_rst_n <= 1;
      end
    end
  endtask

  int cycles = 0, closed = 0, mismatches = 0, words = 0, thru_words = 0, cuts = 0;
  always @(negedge link_rx_clk) if (link_rx_rst_n) begin
    cycles++;
    if (!(g_dut[0].u_receiver.entry_valid | g_dut[0].u_receiver.write_clear)) closed++;
  end
  always @(negedge core_clk) if (core_rst_n) begin
    if (rx_valid[0]) words++;
    if (thru_valid[0] && thru_ready) thru_words++;
    if (thru_truncated[0]) cuts++;
    if (rx_valid[0] != rx_valid[1] || rx_first[0] != rx_first[1] || rx_end[0] != rx_end[1] || rx_crc_ok[0] != rx_crc_ok[1] ||
        rx_tunnel[0] != rx_tunnel[1] || (rx_valid[0] && rx_data[0] != rx_data[1]) ||
        thru_valid[0] != thru_valid[1] || (thru_valid[0] && (thru_data[0] != thru_data[1] || thru_last[0] != thru_last[1])) ||
        link_up[0] != link_up[1] || rx_wake[0] != rx_wake[1] || thru_wake[0] != thru_wake[1] || link_wake[0] != link_wake[1] ||
        busy[0] != busy[1] || crc_error[0] != crc_error[1] || thru_truncated[0] != thru_truncated[1] ||
        frame_received[0] != frame_received[1]) begin
      mismatches++;
      if (mismatches <= 10) $display("gate-dual receiver: outputs differ at %0.1f ns: rxv %b%b first %b%b end %b%b ok %b%b tv %b%b up %b%b wake %h%h tw %b%b lw %b%b busy %b%b ce %b%b tt %b%b fr %b%b",
        $realtime, rx_valid[0], rx_valid[1], rx_first[0], rx_first[1], rx_end[0], rx_end[1], rx_crc_ok[0], rx_crc_ok[1],
        thru_valid[0], thru_valid[1], link_up[0], link_up[1], rx_wake[0], rx_wake[1], thru_wake[0], thru_wake[1],
        link_wake[0], link_wake[1], busy[0], busy[1], crc_error[0], crc_error[1], thru_truncated[0], thru_truncated[1],
        frame_received[0], frame_received[1]);
    end
  end

  // scan_en also opens the receive FIFO's row gates, which would then write every row on every
  // edge, so the open copy keeps their test enable low and only its receiver gate is held open.
  initial force g_dut[1].u_receiver.u_receive_fifo.test_enable = 1'b0;

  int seed;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (10) @(negedge core_clk);
    core_raw_rst_n <= 1; link_rx_raw_rst_n <= 1;
    repeat (3) @(negedge core_clk);
    core_rst_n <= 1; link_rx_rst_n <= 1; pcs_rx_locked <= 1;
    fork
      link();
      others();
      lock();
      resets();
    join_none
    repeat (2_000_000) @(negedge link_rx_clk);
    $display("gate-dual receiver: seed %0d, %0d link cycles, gate shut in %0d, %0d tunnel words, %0d through words, %0d cuts, %0d cycles differ",
             seed, cycles, closed, words, thru_words, cuts, mismatches);
    if (mismatches == 0) $display("gate-dual receiver: PASS"); else $display("gate-dual receiver: FAIL");
    $finish;
  end
endmodule
