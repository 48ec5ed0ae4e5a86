// Reset handshake for one half of a clock crossing. The half is cleared
// asynchronously only by its own reset. The other domain's raw reset arrives
// as a two-stage level and blocks the half before any pointer or toggle that
// the reset changes can leave its four-stage synchronisers. The half then
// clears its pointers on local_clk and raises holding. A half coming out of
// its own reset keeps clearing high, and stays blocked, until it sees the other
// half holding, so a half whose clock was stopped during the other's reset
// catches up before either side moves again. One half can serve every
// crossing between its two clocks: it keeps one cleared flag for each local
// clock and raises holding only when all of them are set.
module crossing_reset #(
  parameter int LOCALS = 1
) (
  input  logic              clk,
  input  logic [LOCALS-1:0] local_clk,
  input  logic              rst_n,
  input  logic peer_raw_rst_n,

  output logic clearing,
  input  logic peer_clearing,
  output logic holding,
  input  logic peer_holding,

  output logic              clear,
  output logic              block,
  output logic              peer_reset,
  output logic [LOCALS-1:0] wake
);

  // Pointer and toggle synchronisers of a crossing have this many stages.
  localparam int STAGES = 4;

  logic peer_in_reset;
  logic peer_clearing_synced;
  logic peer_holding_synced;
  logic request;
  logic request_q;
  logic [LOCALS-1:0] cleared;

  // other domain, fast level and handshake flags
  // The raw reset goes through two stages, two fewer than a pointer, so the
  // block is in place before a pointer that the reset cleared can appear.
  cdc_sync u_level_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~peer_raw_rst_n),
    .q     (peer_in_reset)
  );

  cdc_sync #(
    .STAGES (STAGES)
  ) u_clearing_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_clearing),
    .q     (peer_clearing_synced)
  );

  cdc_sync #(
    .STAGES (STAGES)
  ) u_holding_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_holding),
    .q     (peer_holding_synced)
  );

  // clear and block for the other domain's reset
  // request_q keeps the block one cycle longer, so registered outputs of the
  // half are computed once from settled pointers before they are used.
  assign request    = peer_in_reset | peer_clearing_synced;
  assign clear      = request | request_q;
  assign peer_reset = clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      holding   <= 1'b0;
      wake      <= '0;
    end else begin
      request_q <= request;
      holding   <= request & (&cleared);
      wake      <= {LOCALS{clear}} & ~cleared;
    end
  end

  // cleared_q[i] says that the last edge of local_clk[i] cleared the pointers
  // on that clock. They can only change on a later edge of it, so the flag
  // stays true while that clock is stopped.
  for (genvar index = 0; index < LOCALS; index++) begin : g_local
    logic cleared_q;

    always_ff @(posedge local_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        cleared_q <= 1'b1;
      end else begin
        cleared_q <= clear;
      end
    end

    assign cleared[index] = cleared_q;
  end

  // own reset, held until the other half has cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else if (peer_holding_synced) begin
      clearing <= 1'b0;
    end
  end

  assign block = clear | clearing;

endmodule
