// Gate check of the proxy: two proxies on the same random but legal stimulus, one with its clock
// gate working and one with scan_en holding it open, must agree on every output in every cycle
`timescale 1ns/1ps

module gate_dual_proxy;
  import istres_pkg::*;

  logic clk = 0, rst_n = 0;
  always #8.333 clk = ~clk;

  logic        tunnel_in_reset = 0, tx_ready = 1, ingress_ready = 1, free_ready = 1;
  logic [7:0]  rx_data = 0;
  logic        rx_valid = 0, rx_active = 0, rx_error = 0;
  logic [1:0]  line_state = 0;
  logic        notice_valid = 0;
  logic [25:0] notice_data = 0;
  logic [31:0] pref_rdata = 0;

  logic [7:0]  tx_data [2];
  logic        tx_valid [2], ingress_valid [2], ingress_last [2], notice_ready [2], free_valid [2];
  logic        pref_read [2], context_overflow [2], term_select [2], suspend_m [2];
  logic [31:0] ingress_data [2];
  logic [1:0]  free_slot [2], op_mode [2], xcvr_select [2];
  logic [8:0]  pref_addr [2];

  for (genvar i = 0; i < 2; i++) begin : g_dut
    port_proxy #(.EP_CONTEXTS(8)) u_proxy (
      .clk(clk), .rst_n(rst_n), .scan_en(i == 1), .tunnel_in_reset(tunnel_in_reset),
      .tx_data(tx_data[i]), .tx_valid(tx_valid[i]), .tx_ready(tx_ready),
      .rx_data(rx_data), .rx_valid(rx_valid), .rx_active(rx_active), .rx_error(rx_error),
      .line_state(line_state), .op_mode(op_mode[i]), .xcvr_select(xcvr_select[i]),
      .term_select(term_select[i]), .suspend_m(suspend_m[i]),
      .ingress_valid(ingress_valid[i]), .ingress_data(ingress_data[i]), .ingress_last(ingress_last[i]),
      .ingress_ready(ingress_ready),
      .notice_valid(notice_valid), .notice_data(notice_data), .notice_ready(notice_ready[i]),
      .free_valid(free_valid[i]), .free_slot(free_slot[i]), .free_ready(free_ready),
      .pref_read(pref_read[i]), .pref_addr(pref_addr[i]), .pref_rdata(pref_rdata),
      .context_overflow(context_overflow[i]));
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

  // notices wait for notice_ready like a FIFO
  task automatic notices();
    forever begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(50, 400) : $urandom_range(1, 30)) @(negedge clk);
      notice_valid <= 1;
      notice_data  <= 26'($urandom());
      notice_data[NOTICE_TYPE_LSB +: 2] <= ($urandom_range(0, 9) == 0) ? NOTICE_FLUSH : 2'($urandom_range(0, 3));
      notice_data[NOTICE_ADDR_LSB +: 7] <= 7'($urandom_range(1, 2));
      notice_data[NOTICE_ENDPOINT_LSB +: 4] <= 4'($urandom_range(0, 2));
      notice_data[NOTICE_COUNT_LSB +: 10] <= 10'($urandom_range(0, 40));
      do @(negedge clk); while (!notice_ready[0]);
      notice_valid <= 0;
    end
  endtask

  task automatic others();
    forever begin
      @(negedge clk);
      tx_ready      <= $urandom_range(0, 3) != 0;
      ingress_ready <= $urandom_range(0, 7) != 0;
      free_ready    <= $urandom_range(0, 3) != 0;
      pref_rdata    <= $urandom();
    end
  endtask

  task automatic tunnel_resets();
    forever begin
      repeat ($urandom_range(2000, 20000)) @(negedge clk);
      tunnel_in_reset <= 1;
      repeat ($urandom_range(1, 40)) @(negedge clk);
      tunnel_in_reset <= 0;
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
  int cycles = 0, closed = 0, mismatches = 0, tokens_out = 0, ingress_words = 0;
  int data_answers = 0, nyets = 0, acks = 0, frees = 0, overflows = 0, reopen = 0;
  logic last_tx_valid = 0, last_on = 0;
  always @(negedge clk) if (rst_n) begin
    cycles++;
    if (tx_valid[0] && !last_tx_valid) begin
      if (tx_data[0] == 8'hC3 || tx_data[0] == 8'h4B) data_answers++;
      if (tx_data[0] == 8'h96) nyets++;
      if (tx_data[0] == 8'hD2) acks++;
    end
    last_tx_valid = tx_valid[0];
    if (free_valid[0] && free_ready) frees++;
    if (context_overflow[0]) overflows++;
    if (g_dut[0].u_proxy.gate_on && !last_on) reopen++;
    last_on = g_dut[0].u_proxy.gate_on;
    if (!g_dut[0].u_proxy.gate_on) closed++;
    if (tx_valid[0]) tokens_out++;
    if (ingress_valid[0] && ingress_ready) ingress_words++;
    if (tx_valid[0] != tx_valid[1] || (tx_valid[0] && tx_data[0] != tx_data[1]) ||
        ingress_valid[0] != ingress_valid[1] ||
        (ingress_valid[0] && (ingress_data[0] != ingress_data[1] || ingress_last[0] != ingress_last[1])) ||
        notice_ready[0] != notice_ready[1] || free_valid[0] != free_valid[1] ||
        (free_valid[0] && free_slot[0] != free_slot[1]) || pref_read[0] != pref_read[1] ||
        (pref_read[0] && pref_addr[0] != pref_addr[1]) || context_overflow[0] != context_overflow[1]) begin
      mismatches++;
      if (mismatches <= 10) $display("gate-dual proxy: outputs differ at %0.1f ns: tx %b%b %h %h ingress %b%b %h %h notice_ready %b%b free %b%b pref %b%b %h %h ovf %b%b",
        $realtime, tx_valid[0], tx_valid[1], tx_data[0], tx_data[1], ingress_valid[0], ingress_valid[1], ingress_data[0], ingress_data[1],
        notice_ready[0], notice_ready[1], free_valid[0], free_valid[1], pref_read[0], pref_read[1], pref_addr[0], pref_addr[1],
        context_overflow[0], context_overflow[1]);
    end
  end

  int seed;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n <= 1;
    fork
      host();
      notices();
      others();
      tunnel_resets();
      port_resets();
    join_none
    repeat (2_000_000) @(posedge clk);
    $display("gate-dual proxy: seed %0d, %0d cycles, gate shut in %0d and opened %0d times, %0d DATA, %0d NYET, %0d ACK answers, %0d ingress words, %0d slot frees, %0d overflows, %0d cycles differ",
             seed, cycles, closed, reopen, data_answers, nyets, acks, ingress_words, frees, overflows, mismatches);
    if (mismatches == 0) $display("gate-dual proxy: PASS"); else $display("gate-dual proxy: FAIL");
    $finish;
  end
endmodule
