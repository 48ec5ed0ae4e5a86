// Clock gate cells, which Yosys read_liberty leaves out (statetable)

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
  reg enable_latch;

  always @(*)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (
  input  GATE,
  input  CLK,
  output GCLK
);
  reg enable_latch;

  always @(*)
    if (!CLK)
      enable_latch = GATE;

  assign GCLK = CLK & enable_latch;
endmodule
