// Whether one stall of thru_out_ready cuts a through frame that arrives at the link rate:
// receiver and through path, fed back-to-back 134-word frames with hop 1
`timescale 1ns/1ps

module out_stall;

  import istres_pkg::*;

  logic core_clk = 1'b0;
  logic link_rx_clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 core_clk = ~core_clk;
  always #5.0 link_rx_clk = ~link_rx_clk;

  int stall;
  int offset;

  logic [31:0] pcs_rx_data = PCS_IDLE_WORD;
  logic [3:0]  pcs_rx_ctrl = PCS_CTRL_K0;
  logic        thru_valid;
  logic [31:0] thru_data;
  logic        thru_last;
  logic        thru_ready;
  logic        thru_truncated;
  logic        thru_out_valid;
  logic        thru_out_last;
  logic        thru_out_ready = 1'b1;

  /* verilator lint_off PINCONNECTEMPTY */
  receiver u_receiver (
    .clk               (core_clk),
    .clk_free          (core_clk),
    .rst_n             (rst_n),
    .core_raw_rst_n    (rst_n),
    .link_rx_raw_rst_n (rst_n),
    .link_rx_clk       (link_rx_clk),
    .link_rx_rst_n     (rst_n),
    .scan_en           (1'b0),
    .pcs_rx_data       (pcs_rx_data),
    .pcs_rx_ctrl       (pcs_rx_ctrl),
    .pcs_rx_valid      (1'b1),
    .pcs_rx_locked     (1'b1),
    .rx_valid          (),
    .rx_data           (),
    .rx_first          (),
    .rx_tunnel         (),
    .rx_end            (),
    .rx_crc_ok         (),
    .thru_valid        (thru_valid),
    .thru_data         (thru_data),
    .thru_last         (thru_last),
    .thru_ready        (thru_ready),
    .link_up           (),
    .rx_wake           (),
    .thru_wake         (),
    .link_wake         (),
    .busy              (),
    .crc_error         (),
    .thru_truncated    (thru_truncated),
    .frame_received    ()
  );

  through_path u_path (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .regs_stays_on  (1'b1),
    .link_on_next   (1'b1),
    .thru_in_data   (32'd0),
    .thru_in_last   (1'b0),
    .thru_in_valid  (1'b0),
    .thru_in_ready  (),
    .thru_out_data  (),
    .thru_out_last  (thru_out_last),
    .thru_out_valid (thru_out_valid),
    .thru_out_ready (thru_out_ready),
    .mux_valid      (),
    .mux_data       (),
    .mux_last       (),
    .mux_ready      (1'b0),
    .rx_valid       (thru_valid),
    .rx_data        (thru_data),
    .rx_last        (thru_last),
    .rx_ready       (thru_ready),
    .busy           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // link: start word, H0 with hop 1 and 128 payload words, then the rest of the frame
  int index = -1;

  always @(posedge link_rx_clk) begin
    if (index < 0) begin
      pcs_rx_data <= PCS_START_WORD;
      pcs_rx_ctrl <= PCS_CTRL_K0;
    end else if (index == 0) begin
      pcs_rx_data <= {FRAME_DATA, 4'd1, 16'd0, 8'd128};
      pcs_rx_ctrl <= 4'b0000;
    end else begin
      pcs_rx_data <= 32'(index);
      pcs_rx_ctrl <= 4'b0000;
    end
    index <= (index == 133) ? -1 : index + 1;
  end

  int cuts = 0;

  always @(posedge core_clk) begin
    if (thru_truncated) begin
      cuts++;
    end
  end

  initial begin
    if (!$value$plusargs("stall=%d", stall)) stall = 25;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (3_000 + offset) @(posedge core_clk);
    wait (thru_out_valid && !thru_out_last);
    repeat (20) @(posedge core_clk);
    thru_out_ready <= 1'b0;
    repeat (stall) @(posedge core_clk);
    thru_out_ready <= 1'b1;
    repeat (3_000) @(posedge core_clk);
    $display("stall %0d offset %0d cuts %0d", stall, offset, cuts);
    $finish;
  end

endmodule
