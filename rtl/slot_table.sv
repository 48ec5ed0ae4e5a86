// Prefetch slot table of one port: which slots hold IN data, for whom, and in what order.
// Slot 0 holds endpoint 0 data and slots 1 to 3 the rest, so a token looks at
// slot 0 first and otherwise takes the oldest matching slot of 1 to 3. Three
// order bits record which of two general slots was filled first.
module slot_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic       fill,
  input  logic [1:0] fill_slot,
  input  logic [6:0] fill_address,
  input  logic [3:0] fill_endpoint,
  input  logic [9:0] fill_count,

  input  logic       lookup,
  input  logic [6:0] address,
  input  logic [3:0] endpoint,
  output logic       hit,
  output logic [1:0] slot,
  output logic [9:0] count,
  output logic       ep0_match,

  input  logic       release_slot,
  input  logic       release_ep0
);

  logic [3:0] full_q;
  logic [6:0] address_q  [4];
  logic [3:0] endpoint_q [4];
  logic [9:0] count_q    [4];

  // older_ab is set while slot a was filled before slot b
  logic older_12_q;
  logic older_13_q;
  logic older_23_q;

  // oldest matching slot
  logic [3:0] match;
  logic       pick_1;
  logic       pick_2;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      match[i] = full_q[i] && address_q[i] == address && endpoint_q[i] == endpoint;
    end
  end

  assign ep0_match = match[0];
  assign pick_1    = match[1] && (!match[2] || older_12_q) && (!match[3] || older_13_q);
  assign pick_2 = match[2] && (!match[1] || !older_12_q) && (!match[3] || older_23_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit  <= 1'b0;
      slot <= 2'd0;
    end else if (lookup) begin
      hit <= |match;
      if (match[0]) begin
        slot <= 2'd0;
      end else if (pick_1) begin
        slot <= 2'd1;
      end else if (pick_2) begin
        slot <= 2'd2;
      end else begin
        slot <= 2'd3;
      end
    end
  end

  assign count = count_q[slot];

  // fill, release and flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q     <= 4'd0;
      older_12_q <= 1'b0;
      older_13_q <= 1'b0;
      older_23_q <= 1'b0;
    end else if (clear) begin
      full_q <= 4'd0;
    end else begin
      if (release_slot) begin
        full_q[slot] <= 1'b0;
      end
      if (release_ep0) begin
        full_q[0] <= 1'b0;
      end
      if (fill) begin
        full_q[fill_slot] <= 1'b1;
        unique case (fill_slot)
          2'd1: begin
            older_12_q <= 1'b0;
            older_13_q <= 1'b0;
          end
          2'd2: begin
            older_12_q <= 1'b1;
            older_23_q <= 1'b0;
          end
          2'd3: begin
            older_13_q <= 1'b1;
            older_23_q <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      address_q[fill_slot]  <= fill_address;
      endpoint_q[fill_slot] <= fill_endpoint;
      count_q[fill_slot]    <= fill_count;
    end
  end

endmodule
