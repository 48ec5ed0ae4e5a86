// Endpoint contexts of one port: a flop array searched in parallel by token.
// Every context compares address, endpoint and direction with the token, and
// the result is registered: the matching context, or on a miss the lowest free
// one, which the caller may then allocate. Toggles move by host ACK, by SETUP,
// by the tunnel's OUT acknowledgments and by a standard request, which is
// resolved to a set of contexts when its SETUP is queued and applied when the
// tunnel acknowledges a SETUP that carries one. A flush or a bus reset acts on
// many contexts at once. The interface that each configuration descriptor
// read gives an OUT endpoint is kept in a pool of records beside the
// contexts, and every context keeps its device's configuration, which
// SetInterface needs.
module endpoint_contexts
  import istres_pkg::*;
#(
  parameter  int EP_CONTEXTS = 16,
  parameter  int RECORDS     = 2 * EP_CONTEXTS,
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
  input  logic [7:0]             configuration_value,
  input  logic                   request_apply,
  input  logic                   request_clear,
  output logic [EP_CONTEXTS-1:0] request_hit,

  // descriptor records, on the lookup inputs
  input  logic                   record,
  input  logic [7:0]             record_interface,
  input  logic [7:0]             record_configuration,

  // restarts
  input  logic [EP_CONTEXTS-1:0] flush_flip,
  input  logic [EP_CONTEXTS-1:0] flush_set,
  input  logic                   bus_reset
);

  logic [EP_CONTEXTS-1:0] valid_q;
  logic [EP_CONTEXTS-1:0] direction_q;
  logic [EP_CONTEXTS-1:0] toggle_q;
  logic [EP_CONTEXTS-1:0] unsynchronized_q;
  logic [6:0]             address_q   [EP_CONTEXTS];
  logic [3:0]             endpoint_q  [EP_CONTEXTS];
  logic [7:0]             configuration_q [EP_CONTEXTS];

  // descriptor records: one for each OUT context and configuration, in a
  // pool shared by the contexts
  logic [RECORDS-1:0]     record_valid_q;
  logic [INDEX_WIDTH-1:0] record_context_q       [RECORDS];
  logic [7:0]             record_configuration_q [RECORDS];
  logic [7:0]             record_interface_q     [RECORDS];
  logic [EP_CONTEXTS-1:0] dropped_q;
  logic [EP_CONTEXTS-1:0] lost_q;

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

  // A lost context is found as if every context were in use, so its tokens
  // get NAK with context_overflow until a request resets it or a bus reset
  // frees it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit        <= 1'b0;
      full       <= 1'b0;
      selected_q <= '0;
      partner_q  <= '0;
    end else if (lookup) begin
      hit        <= |(match & ~lost_q);
      full       <= (&valid_q) || |(match & lost_q);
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

  // descriptor records
  // An endpoint of the descriptor that has no context yet gets a fresh one,
  // as a token would, because the descriptor is read before the endpoint is
  // used. With every context in use it gets no record.
  logic                   record_allocate;
  logic [EP_CONTEXTS-1:0] fresh;

  assign record_allocate = record && match == '0 && !(&valid_q);
  assign fresh           = ({EP_CONTEXTS{allocate}} & selected_q) | ({EP_CONTEXTS{record_allocate}} & lowest_free);

  // device configuration
  // SetConfiguration writes its value into every context of its device when
  // its SETUP is queued, and a new context takes the value of its device.
  logic [EP_CONTEXTS-1:0] same_address;
  logic [EP_CONTEXTS-1:0] same_device;
  logic [7:0]             device_configuration;
  logic                   configuration_capture;
  logic [7:0]             fresh_configuration;

  always_comb begin
    device_configuration = '0;
    for (int i = 0; i < EP_CONTEXTS; i++) begin
      same_address[i] = valid_q[i] && address_q[i] == address;
      same_device[i]  = same_address[i] && endpoint_q[i] != 4'd0;
      if (same_address[i]) begin
        device_configuration = device_configuration | configuration_q[i];
      end
    end
  end

  assign configuration_capture = request_capture && request_kind == REQUEST_CONFIG;
  assign fresh_configuration   = configuration_capture ? configuration_value : device_configuration;

  // descriptor records
  // A device can have several configurations, and the same OUT endpoint can
  // sit in a different interface in each. A record holds a context, a
  // configuration and the endpoint's interface in it, and a configuration
  // read again rewrites its own record. A new record takes the lowest free
  // one. With none free, a record of the device's configuration takes the
  // lowest record of its context (of another configuration, or it would
  // have been rewritten), and any other is dropped; either way the context
  // is marked as having dropped a record.
  logic [EP_CONTEXTS-1:0] record_target;
  logic [INDEX_WIDTH-1:0] record_index;
  logic [RECORDS-1:0]     record_same;
  logic [RECORDS-1:0]     record_own;
  logic [RECORDS-1:0]     record_write;
  logic                   record_drop;
  logic [RECORDS-1:0]     record_placed;
  logic [RECORDS-1:0]     record_named;
  logic [EP_CONTEXTS-1:0] known;
  logic [EP_CONTEXTS-1:0] named;

  assign record_target = (match != '0) ? match : ({EP_CONTEXTS{record_allocate}} & lowest_free);

  always_comb begin
    record_index = '0;
    for (int i = 0; i < EP_CONTEXTS; i++) begin
      if (record_target[i]) begin
        record_index = record_index | INDEX_WIDTH'(i);
      end
    end
    for (int r = 0; r < RECORDS; r++) begin
      record_own[r]    = record_valid_q[r] && record_context_q[r] == record_index;
      record_same[r]   = record_own[r] && record_configuration_q[r] == record_configuration;
      record_placed[r] = record_valid_q[r] && record_configuration_q[r] == device_configuration;
      record_named[r]  = record_placed[r] && record_interface_q[r] == interface_number;
    end
    if (!record || record_target == '0) begin
      record_write = '0;
    end else if (record_same != '0) begin
      record_write = record_same;
    end else if (!(&record_valid_q)) begin
      record_write = ~record_valid_q & (record_valid_q + RECORDS'(1));
    end else if (record_configuration == device_configuration) begin
      record_write = record_own & ~(record_own - RECORDS'(1));
    end else begin
      record_write = '0;
    end
    record_drop = record && record_target != '0 && record_same == '0 && (&record_valid_q);
    for (int i = 0; i < EP_CONTEXTS; i++) begin
      known[i] = 1'b0;
      named[i] = 1'b0;
      for (int r = 0; r < RECORDS; r++) begin
        if (record_context_q[r] == INDEX_WIDTH'(i)) begin
          known[i] = known[i] || record_placed[r];
          named[i] = named[i] || record_named[r];
        end
      end
    end
  end

  // The records are kept until a bus reset, which frees their contexts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= '0;
      dropped_q      <= '0;
    end else if (bus_reset) begin
      record_valid_q <= '0;
      dropped_q      <= '0;
    end else begin
      record_valid_q <= record_valid_q | record_write;
      for (int i = 0; i < EP_CONTEXTS; i++) begin
        if (fresh[i] || (partner_allocate && lowest_free[i])) begin
          dropped_q[i] <= record_drop && record_target[i];
        end else if (record_drop && record_target[i]) begin
          dropped_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (record_write[r]) begin
        record_context_q[r]       <= record_index;
        record_configuration_q[r] <= record_configuration;
        record_interface_q[r]     <= record_interface;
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
  logic [EP_CONTEXTS-1:0] lost_mask_q;
  logic [EP_CONTEXTS-1:0] halt_target;
  logic [EP_CONTEXTS-1:0] reset_target;
  logic [EP_CONTEXTS-1:0] mark_target;
  logic [EP_CONTEXTS-1:0] lost_target;
  logic [EP_CONTEXTS-1:0] request_reset;
  logic [EP_CONTEXTS-1:0] request_mark;
  logic [EP_CONTEXTS-1:0] request_lost;

  always_comb begin
    for (int i = 0; i < EP_CONTEXTS; i++) begin
      halt_target[i] = endpoint_q[i] == request_endpoint && direction_q[i] == request_in;
    end
  end

  // SetInterface resets the OUT contexts of its interface in the device's
  // configuration and leaves the other placed ones alone. Every IN context,
  // and an OUT context that no descriptor read through this port places, is
  // marked, so it takes its next toggle from the far device or the next
  // packet. An OUT context that is not placed because it dropped a record is
  // lost instead: its toggle can no longer be told, and a repeated packet
  // must not be taken as new.
  always_comb begin
    unique case (request_kind)
      REQUEST_HALT: begin
        reset_target = same_device & halt_target;
        mark_target  = '0;
        lost_target  = '0;
      end
      REQUEST_INTERFACE: begin
        reset_target = same_device & named;
        mark_target  = same_device & ~known & ~dropped_q;
        lost_target  = same_device & ~known & dropped_q;
      end
      default: begin
        reset_target = same_device;
        mark_target  = '0;
        lost_target  = '0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_mask_q <= '0;
      mark_mask_q  <= '0;
      lost_mask_q  <= '0;
    end else if (request_clear) begin
      reset_mask_q <= '0;
      mark_mask_q  <= '0;
      lost_mask_q  <= '0;
    end else if (request_capture) begin
      reset_mask_q <= (request_apply ? '0 : reset_mask_q) | reset_target;
      mark_mask_q  <= (request_apply ? '0 : mark_mask_q) | mark_target;
      lost_mask_q  <= (request_apply ? '0 : lost_mask_q) | lost_target;
    end else if (request_apply) begin
      reset_mask_q <= '0;
      mark_mask_q  <= '0;
      lost_mask_q  <= '0;
    end
  end

  assign request_hit   = reset_mask_q | mark_mask_q | lost_mask_q;
  assign request_reset = {EP_CONTEXTS{request_apply}} & reset_mask_q;
  assign request_mark  = {EP_CONTEXTS{request_apply}} & mark_mask_q;
  assign request_lost  = {EP_CONTEXTS{request_apply}} & lost_mask_q;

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
      lost_q           <= '0;
    end else begin
      for (int i = 0; i < EP_CONTEXTS; i++) begin
        if (bus_reset) begin
          valid_q[i]          <= 1'b0;
          unsynchronized_q[i] <= 1'b0;
          lost_q[i]           <= 1'b0;
        end else if (fresh[i]) begin
          valid_q[i]          <= 1'b1;
          toggle_q[i]         <= initial_toggle;
          unsynchronized_q[i] <= 1'b0;
          lost_q[i]           <= 1'b0;
        end else if (partner_allocate && lowest_free[i]) begin
          valid_q[i]          <= 1'b1;
          toggle_q[i]         <= 1'b1;
          unsynchronized_q[i] <= 1'b0;
          lost_q[i]           <= 1'b0;
        end else if (request_reset[i]) begin
          toggle_q[i]         <= 1'b0;
          unsynchronized_q[i] <= 1'b0;
          lost_q[i]           <= 1'b0;
        end else if (request_lost[i]) begin
          lost_q[i] <= 1'b1;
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
      if (fresh[i] || (partner_allocate && lowest_free[i])) begin
        address_q[i]  <= address;
        endpoint_q[i] <= endpoint;
      end

      if (fresh[i]) begin
        direction_q[i] <= direction_in;
      end else if (partner_allocate && lowest_free[i]) begin
        direction_q[i] <= 1'b1;
      end

      if (fresh[i] || (partner_allocate && lowest_free[i])) begin
        configuration_q[i] <= fresh_configuration;
      end else if (configuration_capture && same_address[i]) begin
        configuration_q[i] <= configuration_value;
      end

    end
  end

endmodule
