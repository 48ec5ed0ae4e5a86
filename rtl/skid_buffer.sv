// Two-word register slice with registered ready and registered output
module skid_buffer #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_allow,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  input  logic             out_allow,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic             holding
);

  logic             out_full;
  logic             skid_full;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             out_load;
  logic             out_full_next;
  logic             skid_full_next;

  assign push     = in_valid & in_ready;
  assign pop      = out_valid & out_ready;
  assign out_load = pop | ~out_full;

  assign out_full_next  = out_load ? (skid_full | push) : 1'b1;
  assign skid_full_next = ~out_load & (skid_full | push);

  // The allow inputs say whether the region will still be clocked one cycle
  // after this edge, so ready and valid are only offered when a transfer can
  // complete on both sides.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_full  <= 1'b0;
      skid_full <= 1'b0;
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      out_full  <= out_full_next;
      skid_full <= skid_full_next;
      out_valid <= out_full_next & out_allow;
      in_ready  <= ~skid_full_next & in_allow;
    end
  end

  // The output word is reset because it drives block ports, which must not
  // be unknown after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (out_load && (skid_full || push)) begin
      out_data <= skid_full ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_load & push) begin
      skid_data <= in_data;
    end
  end

  assign holding = out_full | skid_full;

endmodule
