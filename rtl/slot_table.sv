// Prefetch slot table of one port: which slots hold IN data, for whom, and in what order.
// Slot 0 holds endpoint 0 data and slots 1 to 3 the rest, so a token looks at
// slot 0 first and otherwise takes the oldest matching slot of 1 to 3. Three
// order bits record which of two general slots was filled first. Each slot
// also keeps an age, restarted by a fill or a read, and a doubt bit for data
// that went out whole and was not cleanly acknowledged, which a restart keeps.
module slot_table
  import istres_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fill,
  input  logic [1:0] fill_slot,
  input  logic [6:0] fill_address,
  input  logic [3:0] fill_endpoint,
  input  logic [9:0] fill_count,
  input  logic       fill_toggle,

  input  logic       lookup,
  input  logic [6:0] address,
  input  logic [3:0] endpoint,
  output logic       hit,
  output logic [1:0] slot,
  output logic [9:0] count,
  output logic       toggle,
  output logic       ep0_match,
  output logic [3:0] token_match,

  input  logic       read,
  input  logic       sent,
  input  logic       tick,
  input  logic [7:0] age_limit,
  input  logic [3:0] release_slots,
  input  logic       restart,

  output logic [3:0] full,
  output logic [3:0] doubt,
  output logic [3:0] stale
);

  localparam int SLOT0_AGE_WIDTH = $clog2(SLOT0_AGE_TICKS + 2);

  // The first tick comes at any point of its period, so a slot is stale only
  // once it has seen one tick more than its limit.
  localparam logic [SLOT0_AGE_WIDTH-1:0] SLOT0_STALE = SLOT0_AGE_WIDTH'(SLOT0_AGE_TICKS + 1);

  logic [3:0] full_q;
  logic [3:0] doubt_q;
  logic [3:0] toggle_q;
  logic [6:0] address_q  [4];
  logic [3:0] endpoint_q [4];
  logic [9:0] count_q    [4];

  logic [SLOT0_AGE_WIDTH-1:0] slot0_age_q;
  logic [7:0]                 age_left_q [1:3];
  logic [3:1]                 expired_q;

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

  assign ep0_match   = match[0];
  assign token_match = match;
  assign pick_1      = match[1] && (!match[2] || older_12_q) && (!match[3] || older_13_q);
  assign pick_2      = match[2] && (!match[1] || !older_12_q) && (!match[3] || older_23_q);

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

  assign count  = count_q[slot];
  assign toggle = toggle_q[slot];
  assign full   = full_q;
  assign doubt  = doubt_q;

  // A limit of 0 keeps slots 1 to 3 for ever.
  always_comb begin
    stale[0] = full_q[0] && slot0_age_q == SLOT0_STALE;
    for (int i = 1; i < 4; i++) begin
      stale[i] = full_q[i] && expired_q[i] && age_limit != 8'd0;
    end
  end

  // fill, release and restart
  // A restart empties every slot that is not in doubt. A slot in doubt keeps
  // its data, so the host's next IN gets the same packet again.
  logic [3:0] fill_select;
  logic [3:0] empty;

  assign fill_select = fill ? 4'(1 << fill_slot) : 4'd0;
  assign empty       = release_slots | (restart ? ~doubt_q : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q     <= 4'd0;
      doubt_q    <= 4'd0;
      older_12_q <= 1'b0;
      older_13_q <= 1'b0;
      older_23_q <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (fill_select[i]) begin
          full_q[i]  <= 1'b1;
          doubt_q[i] <= 1'b0;
        end else if (empty[i]) begin
          full_q[i]  <= 1'b0;
          doubt_q[i] <= 1'b0;
        end else if (sent && slot == 2'(i)) begin
          doubt_q[i] <= 1'b1;
        end
      end
      if (fill) begin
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

  // ages, only read while the slot is full
  // Slots 1 to 3 count their limit down and expire on the tick after zero.
  always_ff @(posedge clk) begin
    if (fill_select[0] || (read && slot == 2'd0)) begin
      slot0_age_q <= '0;
    end else if (tick && full_q[0] && slot0_age_q != SLOT0_STALE) begin
      slot0_age_q <= slot0_age_q + SLOT0_AGE_WIDTH'(1);
    end
    for (int i = 1; i < 4; i++) begin
      if (fill_select[i] || (read && slot == 2'(i))) begin
        age_left_q[i] <= age_limit;
        expired_q[i]  <= 1'b0;
      end else if (tick && full_q[i]) begin
        if (age_left_q[i] != 8'd0) begin
          age_left_q[i] <= age_left_q[i] - 8'd1;
        end else begin
          expired_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      address_q[fill_slot]  <= fill_address;
      endpoint_q[fill_slot] <= fill_endpoint;
      count_q[fill_slot]    <= fill_count;
      toggle_q[fill_slot]   <= fill_toggle;
    end
  end

endmodule
