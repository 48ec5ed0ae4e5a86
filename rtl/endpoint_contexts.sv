// Endpoint contexts of one port: a flop array searched in parallel by token.
// Every context compares address, endpoint and direction with the token, and
// the result is registered: the matching context, or on a miss the lowest free
// one, which the caller may then allocate. Toggles move by host ACK, by SETUP,
// by the tunnel's OUT acknowledgments and by a standard request, which is
// resolved to a set of contexts when its SETUP is queued and applied when the
// tunnel acknowledges a SETUP that carries one. A flush or a bus reset acts on
// many contexts at once. A small interface map, filled from configuration
// descriptors, tells SetInterface which contexts belong to its interface.
module endpoint_contexts
  import istres_pkg::*;
#(
  parameter  int EP_CONTEXTS = 16,
  parameter  int MAP_ENTRIES = 8,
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
  input  logic [7:0]             interface_number,
  input  logic                   request_apply,
  input  logic                   request_clear,
  output logic [EP_CONTEXTS-1:0] request_hit,

  // interface map, forget acts on the lookup address
  input  logic                   map_write,
  input  logic [6:0]             map_address,
  input  logic [3:0]             map_endpoint,
  input  logic                   map_in,
  input  logic [7:0]             map_interface,
  input  logic                   map_forget,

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

  // interface map
  // An endpoint that is already recorded keeps its entry, so a descriptor
  // packet parsed twice writes the same entry twice. With the map full a new
  // endpoint gets no record and falls back to the mark.
  logic [MAP_ENTRIES-1:0] map_valid_q;
  logic [MAP_ENTRIES-1:0] map_in_q;
  logic [6:0]             map_address_q   [MAP_ENTRIES];
  logic [3:0]             map_endpoint_q  [MAP_ENTRIES];
  logic [7:0]             map_interface_q [MAP_ENTRIES];
  logic [MAP_ENTRIES-1:0] map_same;
  logic [MAP_ENTRIES-1:0] map_lowest_free;
  logic [MAP_ENTRIES-1:0] map_target;
  logic [MAP_ENTRIES-1:0] map_forgotten;

  always_comb begin
    for (int j = 0; j < MAP_ENTRIES; j++) begin
      map_same[j]      = map_valid_q[j] && map_address_q[j] == map_address && map_endpoint_q[j] == map_endpoint &&
                         map_in_q[j] == map_in;
      map_forgotten[j] = map_forget && map_address_q[j] == address;
    end
    map_lowest_free = ~map_valid_q & (map_valid_q + MAP_ENTRIES'(1));
    map_target      = {MAP_ENTRIES{map_write}} & ((|map_same) ? map_same : map_lowest_free);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid_q <= '0;
    end else if (bus_reset) begin
      map_valid_q <= '0;
    end else begin
      map_valid_q <= (map_valid_q & ~map_forgotten) | map_target;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < MAP_ENTRIES; j++) begin
      if (map_target[j]) begin
        map_in_q[j]        <= map_in;
        map_address_q[j]   <= map_address;
        map_endpoint_q[j]  <= map_endpoint;
        map_interface_q[j] <= map_interface;
      end
    end
  end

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
  logic [EP_CONTEXTS-1:0] recorded;
  logic [EP_CONTEXTS-1:0] named;
  logic [EP_CONTEXTS-1:0] reset_target;
  logic [EP_CONTEXTS-1:0] mark_target;
  logic [EP_CONTEXTS-1:0] request_reset;
  logic [EP_CONTEXTS-1:0] request_mark;
  logic [MAP_ENTRIES-1:0] map_device;
  logic [MAP_ENTRIES-1:0] map_named;

  always_comb begin
    for (int j = 0; j < MAP_ENTRIES; j++) begin
      map_device[j] = map_valid_q[j] && map_address_q[j] == address;
      map_named[j]  = map_interface_q[j] == interface_number;
    end
    for (int i = 0; i < EP_CONTEXTS; i++) begin
      same_device[i] = valid_q[i] && address_q[i] == address && endpoint_q[i] != 4'd0;
      halt_target[i] = endpoint_q[i] == request_endpoint && direction_q[i] == request_in;
      recorded[i]    = 1'b0;
      named[i]       = 1'b0;
      for (int j = 0; j < MAP_ENTRIES; j++) begin
        if (map_device[j] && map_endpoint_q[j] == endpoint_q[i] && map_in_q[j] == direction_q[i]) begin
          recorded[i] = 1'b1;
          named[i]    = named[i] | map_named[j];
        end
      end
    end
  end

  // SetInterface resets the recorded contexts of its interface and marks those
  // that the map does not know.
  always_comb begin
    unique case (request_kind)
      REQUEST_HALT: begin
        reset_target = same_device & halt_target;
        mark_target  = '0;
      end
      REQUEST_INTERFACE: begin
        reset_target = same_device & named;
        mark_target  = same_device & ~recorded;
      end
      default: begin
        reset_target = same_device;
        mark_target  = '0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_mask_q <= '0;
      mark_mask_q  <= '0;
    end else if (request_clear) begin
      reset_mask_q <= '0;
      mark_mask_q  <= '0;
    end else if (request_capture) begin
      reset_mask_q <= (request_apply ? '0 : reset_mask_q) | reset_target;
      mark_mask_q  <= (request_apply ? '0 : mark_mask_q) | mark_target;
    end else if (request_apply) begin
      reset_mask_q <= '0;
      mark_mask_q  <= '0;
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
