// Two-port 512x32 macro: port A writes, port B reads into a capture register
module sram_tp_512x32 (
  input  logic        clk_a,
  input  logic        write_a,
  input  logic [8:0]  addr_a,
  input  logic [31:0] wdata_a,

  input  logic        clk_b,
  input  logic        read_b,
  input  logic [8:0]  addr_b,
  output logic [31:0] rdata_b
);

  logic [31:0] macro_rdata;
  logic [31:0] rdata_q;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (write_a),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (addr_a),
    .A_DIN       (wdata_a),
    .A_DLY       (1'b1),
    // port A never reads
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_b),
    .B_MEN       (read_b),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (addr_b),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  always_ff @(posedge clk_b) begin
    rdata_q <= macro_rdata;
  end

  assign rdata_b = rdata_q;

endmodule
