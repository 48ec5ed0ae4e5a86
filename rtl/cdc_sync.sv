// Multi-flop synchroniser, one chain per bit
module cdc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  // extra stages for slow-settling inputs
  if (STAGES > 2) begin : g_extra
    logic [WIDTH-1:0] sync_stage [3:STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int stage = 3; stage <= STAGES; stage++) begin
          sync_stage[stage] <= '0;
        end
      end else begin
        sync_stage[3] <= sync_stage2;
        for (int stage = 4; stage <= STAGES; stage++) begin
          sync_stage[stage] <= sync_stage[stage-1];
        end
      end
    end

    assign q = sync_stage[STAGES];
  end else begin : g_two
    assign q = sync_stage2;
  end

endmodule
