// Endpoint contexts of one port: a flop array searched in parallel by token.
// Every context compares address, endpoint and direction with the token, and
// the result is registered: the matching context, or on a miss the lowest free
// one, which the caller may then allocate. Data toggles change by host ACK,
// by an accepted SETUP, by OUT acknowledgments from the tunnel, and for the
// packets that a flush throws away.
module endpoint_contexts #(
  parameter  int EP_CONTEXTS = 16,
  localparam int INDEX_WIDTH = $clog2(EP_CONTEXTS)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // lookup, token fields held until the next token
  input  logic                   lookup,
  input  logic [6:0]             address,
  input  logic [3:0]             endpoint,
  input  logic                   direction_in,

  output logic                   hit,
  output logic                   full,
  output logic [INDEX_WIDTH-1:0] index,
  output logic                   toggle,

  // updates
  input  logic                   allocate,
  input  logic                   flip_selected,
  input  logic                   set_partner,
  input  logic                   notice_flip,
  input  logic                   notice_set,
  input  logic [INDEX_WIDTH-1:0] notice_index,
  input  logic [EP_CONTEXTS-1:0] flush_flip,
  input  logic [EP_CONTEXTS-1:0] flush_set
);

  logic [EP_CONTEXTS-1:0] valid_q;
  logic [EP_CONTEXTS-1:0] direction_q;
  logic [EP_CONTEXTS-1:0] toggle_q;
  logic [6:0]             address_q  [EP_CONTEXTS];
  logic [3:0]             endpoint_q [EP_CONTEXTS];

  // parallel compare
  logic [EP_CONTEXTS-1:0] same_endpoint;
  logic [EP_CONTEXTS-1:0] match;
  logic [EP_CONTEXTS-1:0] partner;
  logic [EP_CONTEXTS-1:0] lowest_free;

  always_comb begin
    for (int i = 0; i < EP_CONTEXTS; i++) begin
      same_endpoint[i] = valid_q[i] && address_q[i] == address && endpoint_q[i] == endpoint;
      match[i]         = same_endpoint[i] && direction_q[i] == direction_in;
      partner[i]       = same_endpoint[i] && direction_q[i] != direction_in;
    end
    lowest_free = ~valid_q & (valid_q + EP_CONTEXTS'(1));
  end

  // registered result
  logic [EP_CONTEXTS-1:0] selected_q;
  logic [EP_CONTEXTS-1:0] partner_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit        <= 1'b0;
      full       <= 1'b0;
      selected_q <= '0;
      partner_q  <= '0;
    end else if (lookup) begin
      hit        <= |match;
      full       <= &valid_q;
      selected_q <= (|match) ? match : lowest_free;
      partner_q  <= partner;
    end
  end

  // A new endpoint 0 IN context starts at DATA1, because the first IN on
  // endpoint 0 is always the data or status stage after a SETUP.
  logic initial_toggle;

  assign initial_toggle = direction_in && endpoint == 4'd0;

  always_comb begin
    index = '0;
    for (int i = 0; i < EP_CONTEXTS; i++) begin
      if (selected_q[i]) begin
        index = index | INDEX_WIDTH'(i);
      end
    end
    toggle = hit ? |(selected_q & toggle_q) : initial_toggle;
  end

  // context updates
  logic [EP_CONTEXTS-1:0] notice_select;
  logic [EP_CONTEXTS-1:0] flip;
  logic [EP_CONTEXTS-1:0] set;

  always_comb begin
    for (int i = 0; i < EP_CONTEXTS; i++) begin
      notice_select[i] = notice_index == INDEX_WIDTH'(i);
    end
    flip = ({EP_CONTEXTS{flip_selected}} & selected_q) | ({EP_CONTEXTS{notice_flip}} & notice_select) | flush_flip;
    set  = ({EP_CONTEXTS{set_partner}} & partner_q) | ({EP_CONTEXTS{notice_set}} & notice_select) | flush_set;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= '0;
      toggle_q <= '0;
    end else begin
      for (int i = 0; i < EP_CONTEXTS; i++) begin
        if (allocate && selected_q[i]) begin
          valid_q[i]  <= 1'b1;
          toggle_q[i] <= initial_toggle;
        end else if (set[i]) begin
          toggle_q[i] <= 1'b1;
        end else if (flip[i]) begin
          toggle_q[i] <= !toggle_q[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < EP_CONTEXTS; i++) begin
      if (allocate && selected_q[i]) begin
        address_q[i]   <= address;
        endpoint_q[i]  <= endpoint;
        direction_q[i] <= direction_in;
      end
    end
  end

endmodule
