// Regional gate enables and the six core clock gates. Each gate's busy, wake
// and force-on flags are ORed and registered on the ungated clock, and the gate
// latches that enable ORed with its value one cycle earlier, so it stays open
// for one cycle after the last flag falls.
module clock_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] tunnel_busy,
  input  logic       link_busy,
  input  logic       regs_busy,
  input  logic [3:0] tunnel_wake,
  input  logic       link_wake,
  input  logic       regs_wake,
  input  logic [5:0] force_on,
  input  logic       link_up,
  input  logic       scan_en,

  output logic [3:0] clk_tunnel,
  output logic       clk_link,
  output logic       clk_regs,
  output logic       link_on_next,
  output logic       regs_stays_on
);

  logic       link_up_q;
  logic       link_change;
  logic [5:0] flags;
  logic [5:0] enable_q;
  logic [5:0] enable_delayed_q;
  logic [5:0] gate_on_next;
  logic [5:0] gate_clocks;

  // A change of link state wakes every tunnel so that it can resynchronize.
  assign link_change = link_up ^ link_up_q;

  assign flags[3:0] = tunnel_busy | tunnel_wake | force_on[3:0] | {4{link_change}};
  assign flags[4]   = link_busy | link_wake | force_on[4];
  assign flags[5]   = regs_busy | regs_wake | force_on[5];

  // Gates start open so that every region sees its first edges after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up_q        <= 1'b0;
      enable_q         <= '1;
      enable_delayed_q <= '1;
    end else begin
      link_up_q        <= link_up;
      enable_q         <= flags;
      enable_delayed_q <= enable_q;
    end
  end

  assign gate_on_next = enable_q | enable_delayed_q;

  // The link gate passes the coming edge, and the register gate passes the
  // edge after it as well, which is what a registered ready needs to know.
  assign link_on_next  = gate_on_next[4];
  assign regs_stays_on = enable_q[5];

  // regional gates
  clock_gate u_cg_tunnel0 (
    .clk         (clk),
    .enable      (gate_on_next[0]),
    .test_enable (scan_en),
    .gated_clk   (gate_clocks[0])
  );

  clock_gate u_cg_tunnel1 (
    .clk         (clk),
    .enable      (gate_on_next[1]),
    .test_enable (scan_en),
    .gated_clk   (gate_clocks[1])
  );

  clock_gate u_cg_tunnel2 (
    .clk         (clk),
    .enable      (gate_on_next[2]),
    .test_enable (scan_en),
    .gated_clk   (gate_clocks[2])
  );

  clock_gate u_cg_tunnel3 (
    .clk         (clk),
    .enable      (gate_on_next[3]),
    .test_enable (scan_en),
    .gated_clk   (gate_clocks[3])
  );

  clock_gate u_cg_link (
    .clk         (clk),
    .enable      (gate_on_next[4]),
    .test_enable (scan_en),
    .gated_clk   (gate_clocks[4])
  );

  clock_gate u_cg_regs (
    .clk         (clk),
    .enable      (gate_on_next[5]),
    .test_enable (scan_en),
    .gated_clk   (gate_clocks[5])
  );

  assign clk_tunnel = gate_clocks[3:0];
  assign clk_link   = gate_clocks[4];
  assign clk_regs   = gate_clocks[5];

endmodule
