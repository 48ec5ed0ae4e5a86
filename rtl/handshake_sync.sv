// Request/acknowledge copy of a held word from one clock domain to another.
// Each side is reset by its own domain only. The register block's
// crossing_reset pair for the two clocks blocks new requests and copies while
// the other side is in reset, clears the toggles on both sides, and returns
// the destination word to RESET_VALUE when the source was reset, so the source
// sends its current word again afterwards.
module handshake_sync #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_clear,
  input  logic             src_block,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_sync_clk,
  input  logic             dst_rst_n,
  input  logic             dst_clear,
  input  logic             dst_block,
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

  assign dst_wake = copy;

endmodule
