// Gate check of the proxy and its port slice: two copies on the same random but legal stimulus,
// one with the proxy gate working and one with scan_en holding it open, must agree on every
// output in every cycle. The slice's FIFO halves, its reset handshake and prefetch port B run on
// the proxy's gated clock as in the top, and the core side of the slice runs on a free core clock.
`timescale 1ns/1ps

module gate_dual_proxy;
  import istres_pkg::*;

  logic clk = 0, rst_n = 0;
  always #8.333 clk = ~clk;
  logic core_clk = 0, core_rst_n = 0;
  always #4.3475 core_clk = ~core_clk;

  logic        tx_ready = 1;
  logic [7:0]  rx_data = 0;
  logic        rx_valid = 0, rx_active = 0, rx_error = 0;
  logic [1:0]  line_state = 0;

  // core side of the slice, shared by both copies
  logic                    ingress_pop = 0, free_pop = 0;
  logic                    notice_push = 0;
  logic [NOTICE_WIDTH-1:0] notice_word = 0;
  logic                    pref_write = 0;
  logic [8:0]              pref_write_addr = 0;
  logic [31:0]             pref_wdata = 0;

  logic [7:0]  tx_data [2];
  logic        tx_valid [2], ingress_valid [2], ingress_last [2], notice_ready [2], free_valid [2];
  logic        pref_read [2], context_overflow [2], term_select [2], suspend_m [2];
  logic [31:0] ingress_data [2], pref_rdata [2];
  logic [1:0]  free_slot [2], op_mode [2], xcvr_select [2];
  logic [8:0]  pref_addr [2];
  logic        clk_proxy [2], tunnel_in_reset [2], proxy_in_reset [2];
  logic        ingress_ready [2], free_ready [2], notice_valid [2];
  logic [NOTICE_WIDTH-1:0] notice_data [2];
  logic        ingress_rd_valid [2], free_rd_valid [2], notice_wr_ready [2], ingress_wake [2], free_wake [2];
  logic [32:0] ingress_rd_data [2];
  logic [1:0]  free_rd_slot [2];

  for (genvar i = 0; i < 2; i++) begin : g_dut
    logic utmi_clearing, utmi_holding, utmi_clear, utmi_block;
    logic core_clearing, core_holding, core_clear, core_block, core_reset_wake;

    port_proxy #(.EP_CONTEXTS(8)) u_proxy (
      .clk(clk), .rst_n(rst_n), .scan_en(i == 1), .tunnel_in_reset(tunnel_in_reset[i]), .clk_gated(clk_proxy[i]),
      .tx_data(tx_data[i]), .tx_valid(tx_valid[i]), .tx_ready(tx_ready),
      .rx_data(rx_data), .rx_valid(rx_valid), .rx_active(rx_active), .rx_error(rx_error),
      .line_state(line_state), .op_mode(op_mode[i]), .xcvr_select(xcvr_select[i]),
      .term_select(term_select[i]), .suspend_m(suspend_m[i]),
      .ingress_valid(ingress_valid[i]), .ingress_data(ingress_data[i]), .ingress_last(ingress_last[i]),
      .ingress_ready(ingress_ready[i]),
      .notice_valid(notice_valid[i]), .notice_data(notice_data[i]), .notice_ready(notice_ready[i]),
      .free_valid(free_valid[i]), .free_slot(free_slot[i]), .free_ready(free_ready[i]),
      .pref_read(pref_read[i]), .pref_addr(pref_addr[i]), .pref_rdata(pref_rdata[i]),
      .context_overflow(context_overflow[i]));

    // Slice wiring as in the top. The row gates keep their test enable low in both copies,
    // because a held test enable would write every row on every edge.
    crossing_reset u_utmi_reset (
      .clk(clk), .local_clk(clk_proxy[i]), .rst_n(rst_n), .peer_raw_rst_n(core_rst_n),
      .clearing(utmi_clearing), .peer_clearing(core_clearing), .holding(utmi_holding), .peer_holding(core_holding),
      .clear(utmi_clear), .block(utmi_block), .peer_reset(tunnel_in_reset[i]), .wake());

    crossing_reset u_core_reset (
      .clk(core_clk), .local_clk(core_clk), .rst_n(core_rst_n), .peer_raw_rst_n(rst_n),
      .clearing(core_clearing), .peer_clearing(utmi_clearing), .holding(core_holding), .peer_holding(utmi_holding),
      .clear(core_clear), .block(core_block), .peer_reset(proxy_in_reset[i]), .wake(core_reset_wake));

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(5), .ROW_GATES(1'b1)) u_ingress_fifo (
      .test_enable(1'b0),
      .wr_clk(clk_proxy[i]), .wr_sync_clk(clk), .wr_rst_n(rst_n), .wr_clear(utmi_clear), .wr_block(utmi_block),
      .wr_valid(ingress_valid[i]), .wr_data({ingress_last[i], ingress_data[i]}), .wr_ready(ingress_ready[i]),
      .rd_clk(core_clk), .rd_sync_clk(core_clk), .rd_rst_n(core_rst_n), .rd_clear(core_clear), .rd_block(core_block),
      .rd_reset_wake(core_reset_wake), .rd_valid(ingress_rd_valid[i]), .rd_data(ingress_rd_data[i]),
      .rd_ready(ingress_pop), .rd_wake(ingress_wake[i]));

    async_fifo #(.WIDTH(NOTICE_WIDTH), .DEPTH_LOG2(2), .ROW_GATES(1'b1)) u_notice_fifo (
      .test_enable(1'b0),
      .wr_clk(core_clk), .wr_sync_clk(core_clk), .wr_rst_n(core_rst_n), .wr_clear(core_clear), .wr_block(core_block),
      .wr_valid(notice_push), .wr_data(notice_word), .wr_ready(notice_wr_ready[i]),
      .rd_clk(clk_proxy[i]), .rd_sync_clk(clk), .rd_rst_n(rst_n), .rd_clear(utmi_clear), .rd_block(utmi_block),
      .rd_reset_wake(1'b0), .rd_valid(notice_valid[i]), .rd_data(notice_data[i]), .rd_ready(notice_ready[i]),
      .rd_wake());

    async_fifo #(.WIDTH(2), .DEPTH_LOG2(2), .ROW_GATES(1'b1)) u_free_fifo (
      .test_enable(1'b0),
      .wr_clk(clk_proxy[i]), .wr_sync_clk(clk), .wr_rst_n(rst_n), .wr_clear(utmi_clear), .wr_block(utmi_block),
      .wr_valid(free_valid[i]), .wr_data(free_slot[i]), .wr_ready(free_ready[i]),
      .rd_clk(core_clk), .rd_sync_clk(core_clk), .rd_rst_n(core_rst_n), .rd_clear(core_clear), .rd_block(core_block),
      .rd_reset_wake(core_reset_wake), .rd_valid(free_rd_valid[i]), .rd_data(free_rd_slot[i]),
      .rd_ready(free_pop), .rd_wake(free_wake[i]));

    sram_tp_512x32 u_prefetch_buf (
      .clk_a(core_clk), .write_a(pref_write), .addr_a(pref_write_addr), .wdata_a(pref_wdata),
      .clk_b(clk_proxy[i]), .read_b(pref_read[i]), .addr_b(pref_addr[i]), .rdata_b(pref_rdata[i]));
  end

  function automatic logic [4:0] crc5(logic [10:0] field);
    logic [4:0] crc;
    logic       feedback;
    crc = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      feedback = field[i] ^ crc[4];
      crc = {crc[3:0], 1'b0};
      if (feedback) crc = crc ^ 5'b00101;
    end
    crc = ~crc;
    return {crc[0], crc[1], crc[2], crc[3], crc[4]};
  endfunction

  function automatic logic [15:0] crc16(logic [7:0] data[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = (crc[0] ^ data[i][b]) ? (crc >> 1) ^ 16'hA001 : crc >> 1;
    return ~crc;
  endfunction

  // one host packet: rx_active, the bytes with rx_valid (gaps allowed), then the end
  task automatic send_packet(logic [7:0] bytes[$], bit error);
    @(negedge clk);
    rx_active <= 1;
    repeat ($urandom_range(0, 2)) @(negedge clk);
    foreach (bytes[i]) begin
      rx_valid <= 1;
      rx_data  <= bytes[i];
      rx_error <= error && (i == bytes.size() - 1) && $urandom_range(0, 1);
      @(negedge clk);
      rx_error <= 0;
      if ($urandom_range(0, 7) == 0) begin
        rx_valid <= 0;
        @(negedge clk);
      end
    end
    rx_valid <= 0;
    repeat ($urandom_range(0, 3)) @(negedge clk);
    rx_active <= 0;
  endtask

  task automatic token(logic [7:0] pid);
    logic [6:0]  address;
    logic [3:0]  endpoint;
    logic [4:0]  crc;
    logic [7:0]  bytes[$];
    address  = 7'($urandom_range(1, 2));
    endpoint = 4'($urandom_range(0, 2));
    crc      = crc5({endpoint, address});
    if ($urandom_range(0, 19) == 0) crc = ~crc;
    bytes = '{pid, {endpoint[0], address}, {crc, endpoint[3:1]}};
    send_packet(bytes, $urandom_range(0, 29) == 0);
  endtask

  task automatic data_packet();
    logic [7:0]  bytes[$];
    logic [7:0]  payload[$];
    logic [15:0] crc;
    int          count;
    count = $urandom_range(0, 3) == 0 ? $urandom_range(0, 64) : $urandom_range(0, 9);
    for (int i = 0; i < count; i++) payload.push_back(8'($urandom()));
    crc = crc16(payload);
    if ($urandom_range(0, 19) == 0) crc = ~crc;
    bytes.push_back($urandom_range(0, 1) ? 8'hC3 : 8'h4B);
    foreach (payload[i]) bytes.push_back(payload[i]);
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8]);
    send_packet(bytes, $urandom_range(0, 29) == 0);
  endtask

  task automatic host();
    forever begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(20, 300) : $urandom_range(3, 12)) @(negedge clk);
      case ($urandom_range(0, 9))
        0, 1:    token(8'h69);                                     // IN
        2:       token(8'hB4);                                     // PING
        3, 4: begin token(8'hE1); repeat ($urandom_range(3, 8)) @(negedge clk); data_packet(); end
        5:    begin token(8'h2D); repeat ($urandom_range(3, 8)) @(negedge clk); data_packet(); end
        6:       send_packet('{8'hD2}, 0);                         // ACK
        7:       token(8'hA5);                                     // SOF
        8:       data_packet();
        default: line_state <= 2'($urandom());
      endcase
    end
  endtask

  // The tunnel's side: notices into the notice FIFO, pops of the ingress and slot-free FIFOs, and
  // slot writes on port A, each on the core clock. A notice waits for copy 0's wr_ready, and a
  // copy whose wr_ready differs shows as a mismatch below.
  task automatic notices();
    forever begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(100, 800) : $urandom_range(1, 60)) @(negedge core_clk);
      notice_push <= 1;
      notice_word <= 26'($urandom());
      notice_word[NOTICE_TYPE_LSB +: 2] <= ($urandom_range(0, 9) == 0) ? NOTICE_FLUSH : 2'($urandom_range(0, 3));
      notice_word[NOTICE_ADDR_LSB +: 7] <= 7'($urandom_range(1, 2));
      notice_word[NOTICE_ENDPOINT_LSB +: 4] <= 4'($urandom_range(0, 2));
      notice_word[NOTICE_COUNT_LSB +: 10] <= 10'($urandom_range(0, 40));
      @(negedge core_clk);
      while (!notice_wr_ready[0]) @(negedge core_clk);
      @(negedge core_clk);
      notice_push <= 0;
    end
  endtask

  // The reader stalls now and then for long enough to fill the ingress FIFO.
  task automatic tunnel_side();
    int stall = 0;
    forever begin
      @(negedge core_clk);
      if (stall > 0) stall--;
      else if ($urandom_range(0, 999) == 0) stall = $urandom_range(100, 3000);
      ingress_pop     <= stall == 0 && $urandom_range(0, 3) != 0;
      free_pop        <= $urandom_range(0, 3) == 0;
      pref_write      <= $urandom_range(0, 3) == 0;
      pref_write_addr <= 9'($urandom());
      pref_wdata      <= $urandom();
    end
  endtask

  task automatic others();
    forever begin
      @(negedge clk);
      tx_ready <= $urandom_range(0, 3) != 0;
    end
  endtask

  task automatic core_resets();
    forever begin
      repeat ($urandom_range(4000, 40000)) @(negedge core_clk);
      core_rst_n <= 0;
      repeat ($urandom_range(1, 80)) @(negedge core_clk);
      core_rst_n <= 1;
    end
  endtask

  task automatic port_resets();
    forever begin
      repeat ($urandom_range(50000, 200000)) @(negedge clk);
      rst_n <= 0;
      @(negedge clk);
      rst_n <= 1;
    end
  endtask

  // checks
  int cycles = 0, closed = 0, mismatches = 0, tokens_out = 0, ingress_words = 0, notices_taken = 0;
  int data_answers = 0, nyets = 0, acks = 0, frees = 0, overflows = 0, reopen = 0, tunnel_resets = 0;
  int ingress_full = 0;
  logic last_tx_valid = 0, last_on = 0, last_tunnel_in_reset = 0;
  bit   ingress_push [2], free_push [2], notice_pop [2];

  function automatic void differ(string what);
    mismatches++;
    if (mismatches <= 10) $display("gate-dual proxy: outputs differ at %0.1f ns: %s", $realtime, what);
  endfunction

  always @(negedge clk) if (rst_n) begin
    cycles++;
    if (tx_valid[0] && !last_tx_valid) begin
      if (tx_data[0] == 8'hC3 || tx_data[0] == 8'h4B) data_answers++;
      if (tx_data[0] == 8'h96) nyets++;
      if (tx_data[0] == 8'hD2) acks++;
    end
    last_tx_valid = tx_valid[0];
    for (int i = 0; i < 2; i++) begin
      ingress_push[i] = ingress_valid[i] && ingress_ready[i];
      free_push[i]    = free_valid[i] && free_ready[i];
      notice_pop[i]   = notice_valid[i] && notice_ready[i];
    end
    if (free_push[0]) frees++;
    if (ingress_push[0]) ingress_words++;
    if (notice_pop[0]) notices_taken++;
    if (ingress_valid[0] && !ingress_ready[0] && !tunnel_in_reset[0]) ingress_full++;
    if (tunnel_in_reset[0] && !last_tunnel_in_reset) tunnel_resets++;
    last_tunnel_in_reset = tunnel_in_reset[0];
    if (context_overflow[0]) overflows++;
    if (g_dut[0].u_proxy.gate_on && !last_on) reopen++;
    last_on = g_dut[0].u_proxy.gate_on;
    if (!g_dut[0].u_proxy.gate_on) closed++;
    if (tx_valid[0]) tokens_out++;
    if (tx_valid[0] != tx_valid[1] || (tx_valid[0] && tx_data[0] != tx_data[1]) ||
        ingress_valid[0] != ingress_valid[1] ||
        (ingress_valid[0] && (ingress_data[0] != ingress_data[1] || ingress_last[0] != ingress_last[1])) ||
        notice_ready[0] != notice_ready[1] || free_valid[0] != free_valid[1] ||
        (free_valid[0] && free_slot[0] != free_slot[1]) || pref_read[0] != pref_read[1] ||
        (pref_read[0] && pref_addr[0] != pref_addr[1]) || context_overflow[0] != context_overflow[1])
      differ($sformatf("tx %b%b %h %h ingress %b%b %h %h notice_ready %b%b free %b%b pref %b%b %h %h ovf %b%b",
        tx_valid[0], tx_valid[1], tx_data[0], tx_data[1], ingress_valid[0], ingress_valid[1], ingress_data[0], ingress_data[1],
        notice_ready[0], notice_ready[1], free_valid[0], free_valid[1], pref_read[0], pref_read[1], pref_addr[0], pref_addr[1],
        context_overflow[0], context_overflow[1]));
    // The ready of a FIFO write side may differ while nothing is offered, since the gated
    // copy updates it only on its own edges. Pushes and pops must agree.
    if (ingress_push[0] != ingress_push[1] || free_push[0] != free_push[1] || notice_pop[0] != notice_pop[1] ||
        notice_valid[0] != notice_valid[1] || tunnel_in_reset[0] != tunnel_in_reset[1])
      differ($sformatf("ingress push %b%b free push %b%b notice %b%b pop %b%b tunnel_in_reset %b%b",
        ingress_push[0], ingress_push[1], free_push[0], free_push[1], notice_valid[0], notice_valid[1],
        notice_pop[0], notice_pop[1], tunnel_in_reset[0], tunnel_in_reset[1]));
  end

  always @(negedge core_clk) if (core_rst_n) begin
    if (ingress_rd_valid[0] != ingress_rd_valid[1] || (ingress_rd_valid[0] && ingress_rd_data[0] != ingress_rd_data[1]) ||
        free_rd_valid[0] != free_rd_valid[1] || (free_rd_valid[0] && free_rd_slot[0] != free_rd_slot[1]) ||
        notice_wr_ready[0] != notice_wr_ready[1] || proxy_in_reset[0] != proxy_in_reset[1] ||
        ingress_wake[0] != ingress_wake[1] || free_wake[0] != free_wake[1])
      differ($sformatf("core side: ingress %b%b %h %h free %b%b %h %h notice_ready %b%b proxy_in_reset %b%b wake %b%b %b%b",
        ingress_rd_valid[0], ingress_rd_valid[1], ingress_rd_data[0], ingress_rd_data[1],
        free_rd_valid[0], free_rd_valid[1], free_rd_slot[0], free_rd_slot[1], notice_wr_ready[0], notice_wr_ready[1],
        proxy_in_reset[0], proxy_in_reset[1], ingress_wake[0], ingress_wake[1], free_wake[0], free_wake[1]));
  end

  int seed;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n <= 1;
    @(negedge core_clk);
    core_rst_n <= 1;
    fork
      host();
      notices();
      tunnel_side();
      others();
      core_resets();
      port_resets();
    join_none
    repeat (2_000_000) @(posedge clk);
    $display("gate-dual proxy: seed %0d, %0d cycles, gate shut in %0d and opened %0d times, %0d DATA, %0d NYET, %0d ACK answers, %0d ingress words (%0d cycles waiting on a full FIFO), %0d slot frees, %0d notices taken, %0d tunnel resets, %0d overflows, %0d cycles differ",
             seed, cycles, closed, reopen, data_answers, nyets, acks, ingress_words, ingress_full, frees, notices_taken,
             tunnel_resets, overflows, mismatches);
    if (mismatches == 0) $display("gate-dual proxy: PASS"); else $display("gate-dual proxy: FAIL");
    $finish;
  end
endmodule
