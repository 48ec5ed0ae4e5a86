// Endpoint contexts of one port: a flop array searched in parallel by token.
// Every context compares address, endpoint and direction with the token, and
// the result is registered: the matching context, or on a miss the lowest free
// one, which the caller may then allocate. Toggles move by host ACK, by SETUP,
// by the tunnel's OUT acknowledgments and by a standard request, which is
// resolved to a set of contexts when its SETUP is queued and applied when the
// tunnel acknowledges a SETUP that carries one. A flush or a bus reset acts on
// many contexts at once.
module endpoint_contexts
  import istres_pkg::*;
#(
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
  output logic                   unsynchronized,

  // updates of the token's context and its partner
  input  logic                   allocate,
  input  logic                   load_selected,
  input  logic                   load_toggle,
  input  logic                   set_partner,
  output logic                   partner_overflow,

  // updates by notice
  input  logic                   notice_flip,
  input  logic                   notice_set,
  input  logic [INDEX_WIDTH-1:0] notice_index,

  // standard requests, taken when their SETUP is queued
  input  logic                   request_capture,
  input  logic [1:0]             request_kind,
  input  logic [3:0]             request_endpoint,
  input  logic                   request_in,
  input  logic                   request_apply,
  input  logic                   request_clear,
  output logic [EP_CONTEXTS-1:0] request_hit,

  // restarts
  input  logic [EP_CONTEXTS-1:0] flush_flip,
  input  logic [EP_CONTEXTS-1:0] flush_set,
  input  logic                   bus_reset
);

  logic [EP_CONTEXTS-1:0] valid_q;
  logic [EP_CONTEXTS-1:0] direction_q;
  logic [EP_CONTEXTS-1:0] toggle_q;
  logic [EP_CONTEXTS-1:0] unsynchronized_q;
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

  // A new IN context starts at DATA0, except on endpoint 0, where the first
  // IN is always the data or status stage after a SETUP.
  logic initial_toggle;

  assign initial_toggle = direction_in && endpoint == 4'd0;

  always_comb begin
    index = '0;
    for (int i = 0; i < EP_CONTEXTS; i++) begin
      if (selected_q[i]) begin
        index = index | INDEX_WIDTH'(i);
      end
    end
    toggle         = hit ? |(selected_q & toggle_q) : initial_toggle;
    unsynchronized = hit && |(selected_q & unsynchronized_q);
  end

  // SETUP partner
  // The IN context of a SETUP's endpoint is allocated when it is missing, so
  // that its first data or status stage goes out as DATA1.
  logic partner_allocate;

  assign partner_allocate = set_partner && partner_q == '0 && !(&valid_q);
  assign partner_overflow = set_partner && partner_q == '0 && (&valid_q);

  // standard requests
  // The SETUP's address is still on the lookup inputs when it is queued, so
  // its contexts are chosen then. Endpoint 0 is left alone, since the SETUP
  // itself sets it. Requests to several devices can be queued at once, and
  // they all take effect at the first acknowledged SETUP that carries one.
  // That is never too early for the host, which starts no transfer on those
  // endpoints before the status stage of its own request.
  logic [EP_CONTEXTS-1:0] reset_mask_q;
  logic [EP_CONTEXTS-1:0] mark_mask_q;
  logic [EP_CONTEXTS-1:0] same_device;
  logic [EP_CONTEXTS-1:0] halt_target;
  logic [EP_CONTEXTS-1:0] request_target;
  logic [EP_CONTEXTS-1:0] request_reset;
  logic [EP_CONTEXTS-1:0] request_mark;

  always_comb begin
    for (int i = 0; i < EP_CONTEXTS; i++) begin
      same_device[i] = valid_q[i] && address_q[i] == address && endpoint_q[i] != 4'd0;
      halt_target[i] = endpoint_q[i] == request_endpoint && direction_q[i] == request_in;
    end
    request_target = request_kind == REQUEST_HALT ? same_device & halt_target : same_device;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_mask_q <= '0;
      mark_mask_q  <= '0;
    end else if (request_clear) begin
      reset_mask_q <= '0;
      mark_mask_q  <= '0;
    end else begin
      if (request_apply) begin
        reset_mask_q <= '0;
        mark_mask_q  <= '0;
      end
      if (request_capture && request_kind == REQUEST_INTERFACE) begin
        mark_mask_q <= (request_apply ? '0 : mark_mask_q) | request_target;
      end else if (request_capture) begin
        reset_mask_q <= (request_apply ? '0 : reset_mask_q) | request_target;
      end
    end
  end

  assign request_hit   = reset_mask_q | mark_mask_q;
  assign request_reset = {EP_CONTEXTS{request_apply}} & reset_mask_q;
  assign request_mark  = {EP_CONTEXTS{request_apply}} & mark_mask_q;

  // context updates
  logic [EP_CONTEXTS-1:0] notice_select;
  logic [EP_CONTEXTS-1:0] flip;
  logic [EP_CONTEXTS-1:0] set;
  logic [EP_CONTEXTS-1:0] load;

  always_comb begin
    for (int i = 0; i < EP_CONTEXTS; i++) begin
      notice_select[i] = notice_index == INDEX_WIDTH'(i);
    end
    flip = ({EP_CONTEXTS{notice_flip}} & notice_select) | flush_flip;
    set  = ({EP_CONTEXTS{set_partner}} & partner_q) | ({EP_CONTEXTS{notice_set}} & notice_select) | flush_set;
    load = {EP_CONTEXTS{load_selected}} & selected_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q          <= '0;
      toggle_q         <= '0;
      unsynchronized_q <= '0;
    end else begin
      for (int i = 0; i < EP_CONTEXTS; i++) begin
        if (bus_reset) begin
          valid_q[i]          <= 1'b0;
          unsynchronized_q[i] <= 1'b0;
        end else if (allocate && selected_q[i]) begin
          valid_q[i]          <= 1'b1;
          toggle_q[i]         <= initial_toggle;
          unsynchronized_q[i] <= 1'b0;
        end else if (partner_allocate && lowest_free[i]) begin
          valid_q[i]          <= 1'b1;
          toggle_q[i]         <= 1'b1;
          unsynchronized_q[i] <= 1'b0;
        end else if (request_reset[i]) begin
          toggle_q[i]         <= 1'b0;
          unsynchronized_q[i] <= 1'b0;
        end else if (request_mark[i]) begin
          unsynchronized_q[i] <= 1'b1;
        end else if (set[i]) begin
          toggle_q[i]         <= 1'b1;
          unsynchronized_q[i] <= 1'b0;
        end else if (load[i]) begin
          toggle_q[i]         <= load_toggle;
          unsynchronized_q[i] <= 1'b0;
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
      end else if (partner_allocate && lowest_free[i]) begin
        address_q[i]   <= address;
        endpoint_q[i]  <= endpoint;
        direction_q[i] <= 1'b1;
      end
    end
  end

endmodule
