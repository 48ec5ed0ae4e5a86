// Longest thru_in_ready low time: mux, framer and through path, with every tunnel holding a
// frame at all times and the neighbour offering 134-word through frames back to back
`timescale 1ns/1ps

module ready_bound;

  logic core_clk = 1'b0;
  logic link_tx_clk = 1'b0;
  logic rst_n = 1'b0;

  // link clock half period and start delay in ps, to sweep its phase and its 300 ppm range
  int link_half_ps = 5000;
  int link_delay_ps = 0;

  always #4.3475 core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("link_half_ps=%d", link_half_ps));
    void'($value$plusargs("link_delay_ps=%d", link_delay_ps));
    #(link_delay_ps * 1ps);
    forever #(link_half_ps * 1ps) link_tx_clk = ~link_tx_clk;
  end

  int tunnels;
  int length;
  int quantum;

  logic [3:0]       tx_request;
  logic [3:0][7:0]  tx_length;
  logic [3:0]       tx_grant;
  logic [3:0]       tx_valid;
  logic [3:0][31:0] tx_data;
  logic [3:0]       tx_last;
  logic             mux_valid;
  logic [31:0]      mux_data;
  logic             mux_last;
  logic             mux_ready;
  logic             out_valid;
  logic [31:0]      out_data;
  logic             out_last;
  logic             out_start;
  logic             out_needs_crc;
  logic             out_cut;
  logic [5:0]       free_words;
  logic             framer_ready;
  logic             thru_in_valid;
  logic [31:0]      thru_in_data;
  logic             thru_in_last;
  logic             thru_in_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  packet_mux u_mux (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .tx_request    (tx_request),
    .tx_length     (tx_length),
    .tx_grant      (tx_grant),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_last       (tx_last),
    .thru_valid    (mux_valid),
    .thru_data     (mux_data),
    .thru_last     (mux_last),
    .thru_ready    (mux_ready),
    .drr_quantum   (8'(quantum)),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_start     (out_start),
    .out_needs_crc (out_needs_crc),
    .out_cut       (out_cut),
    .free_words    (free_words),
    .framer_ready  (framer_ready),
    .busy          (),
    .thru_stopped  ()
  );

  framer u_framer (
    .clk               (core_clk),
    .clk_free          (core_clk),
    .rst_n             (rst_n),
    .link_tx_clk       (link_tx_clk),
    .link_tx_rst_n     (rst_n),
    .core_raw_rst_n    (rst_n),
    .link_tx_raw_rst_n (rst_n),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_start         (out_start),
    .out_needs_crc     (out_needs_crc),
    .out_cut           (out_cut),
    .free_words        (free_words),
    .framer_ready      (framer_ready),
    .pcs_tx_data       (),
    .pcs_tx_ctrl       (),
    .busy              (),
    .frame_sent        ()
  );

  through_path u_path (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .regs_stays_on  (1'b1),
    .link_on_next   (1'b1),
    .thru_in_data   (thru_in_data),
    .thru_in_last   (thru_in_last),
    .thru_in_valid  (thru_in_valid),
    .thru_in_ready  (thru_in_ready),
    .thru_out_data  (),
    .thru_out_last  (),
    .thru_out_valid (),
    .thru_out_ready (1'b1),
    .mux_valid      (mux_valid),
    .mux_data       (mux_data),
    .mux_last       (mux_last),
    .mux_ready      (mux_ready),
    .rx_valid       (1'b0),
    .rx_data        (32'd0),
    .rx_last        (1'b0),
    .rx_ready       (),
    .busy           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // tunnels
  // A tunnel holds its request until the grant, sends its words from the next cycle on, and
  // asks again in the cycle after its last word, as the mux's interface allows.
  for (genvar t = 0; t < 4; t++) begin : g_tunnel
    int left;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_request[t] <= 1'b0;
        tx_valid[t]   <= 1'b0;
        tx_last[t]    <= 1'b0;
        left          <= 0;
      end else begin
        tx_valid[t] <= 1'b0;
        tx_last[t]  <= 1'b0;
        if (tx_grant[t]) begin
          tx_request[t] <= 1'b0;
          left          <= length;
        end else if (left > 0) begin
          tx_valid[t] <= 1'b1;
          tx_last[t]  <= (left == 1);
          left        <= left - 1;
        end else if (!tx_request[t] && !tx_valid[t] && t < tunnels) begin
          tx_request[t] <= 1'b1;
        end
      end
    end

    assign tx_length[t] = 8'(length);
    assign tx_data[t]   = 32'(t);
  end

  // neighbour
  int word_index = 0;
  int thru_length = 134;
  int thru_seed = 0;

  always_ff @(posedge core_clk) begin
    if (thru_in_valid && thru_in_ready) begin
      word_index <= (word_index == thru_length - 1) ? 0 : word_index + 1;
      if (word_index == thru_length - 1 && thru_seed != 0) begin
        thru_length <= 6 + $urandom_range(128);
      end
    end
  end

  assign thru_in_valid = rst_n;
  assign thru_in_last  = (word_index == thru_length - 1);
  assign thru_in_data  = 32'(word_index);

  // longest run of cycles with valid high and ready low
  int low = 0;
  int longest = 0;

  always @(posedge core_clk) begin
    if (thru_in_valid && !thru_in_ready) begin
      low++;
      if (low > longest) begin
        longest = low;
      end
    end else begin
      low = 0;
    end
  end

  initial begin
    if (!$value$plusargs("tunnels=%d", tunnels)) tunnels = 4;
    if (!$value$plusargs("length=%d", length)) length = 133;
    if (!$value$plusargs("quantum=%d", quantum)) quantum = 134;
    void'($value$plusargs("thru_length=%d", thru_length));
    if ($value$plusargs("thru_seed=%d", thru_seed)) begin
      void'($urandom(thru_seed));
    end
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (40_000) @(posedge core_clk);
    $display("thru_in_ready low at most %0d core cycles with %0d tunnels, %0d-word frames, DRR_QUANTUM %0d",
             longest, tunnels, length, quantum);
    $finish;
  end

endmodule
