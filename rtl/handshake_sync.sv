// Request/acknowledge copy of a held word from one clock domain to another.
// Each side is reset by its own domain only. A crossing_reset pair blocks new
// requests and copies while the other side is in reset, clears the toggles on
// both sides, and returns the destination word to RESET_VALUE when the source
// was reset, so the source sends its current word again afterwards.
module handshake_sync #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_peer_rst_n,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_sync_clk,
  input  logic             dst_rst_n,
  input  logic             dst_peer_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_wake
);

  localparam int STAGES = 4;

  logic [WIDTH-1:0] held_q;
  logic             request_q;
  logic             ack_synced;
  logic             request_synced;
  logic             ack_q;
  logic             idle;
  logic             copy;

  logic             src_clear;
  logic             src_block;
  logic             src_clearing;
  logic             src_holding;
  logic             dst_clear;
  logic             dst_block;
  logic             dst_clearing;
  logic             dst_holding;
  logic             dst_reset_wake;

  // reset handshake
  crossing_reset u_src_reset (
    .clk            (src_clk),
    .local_clk      (src_clk),
    .rst_n          (src_rst_n),
    .peer_raw_rst_n (src_peer_rst_n),
    .clearing       (src_clearing),
    .peer_clearing  (dst_clearing),
    .holding        (src_holding),
    .peer_holding   (dst_holding),
    .clear          (src_clear),
    .block          (src_block),
    /* verilator lint_off PINCONNECTEMPTY */
    .peer_reset     (),
    .wake           ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  crossing_reset u_dst_reset (
    .clk            (dst_sync_clk),
    .local_clk      (dst_clk),
    .rst_n          (dst_rst_n),
    .peer_raw_rst_n (dst_peer_rst_n),
    .clearing       (dst_clearing),
    .peer_clearing  (src_clearing),
    .holding        (dst_holding),
    .peer_holding   (src_holding),
    .clear          (dst_clear),
    .block          (dst_block),
    /* verilator lint_off PINCONNECTEMPTY */
    .peer_reset     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wake           (dst_reset_wake)
  );

  // source side
  assign idle = (ack_synced == request_q) & ~src_block;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      held_q    <= RESET_VALUE;
      request_q <= 1'b0;
    end else if (src_clear) begin
      held_q    <= RESET_VALUE;
      request_q <= 1'b0;
    end else if (idle && (src_data != held_q)) begin
      held_q    <= src_data;
      request_q <= ~request_q;
    end
  end

  cdc_sync #(
    .STAGES (STAGES)
  ) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack_q),
    .q     (ack_synced)
  );

  // destination side
  cdc_sync #(
    .STAGES (STAGES)
  ) u_request_sync (
    .clk   (dst_sync_clk),
    .rst_n (dst_rst_n),
    .d     (request_q),
    .q     (request_synced)
  );

  // held_q has been stable for four destination edges when the toggle arrives.
  assign copy = (request_synced != ack_q) & ~dst_block;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= RESET_VALUE;
      ack_q    <= 1'b0;
    end else if (dst_clear) begin
      dst_data <= RESET_VALUE;
      ack_q    <= 1'b0;
    end else if (copy) begin
      dst_data <= held_q;
      ack_q    <= request_synced;
    end
  end

  assign dst_wake = copy | dst_reset_wake;

endmodule
