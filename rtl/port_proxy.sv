// Port proxy: answers the host on one UTMI+ port on behalf of the far device.
// A token goes through a fixed pipeline (check, parallel context and slot
// lookup, decision) and its answer starts exactly seven cycles after its last
// byte: NAK, ACK, NYET, or IN data read from a prefetch slot. OUT and SETUP data
// go to the tunnel through the ingress FIFO, and a context stays pending until
// the tunnel reports the link acknowledgment, which is also when its toggle and
// any standard request of a SETUP take effect. We also read the configuration
// descriptors that we send to the host, so that SetInterface knows which OUT
// contexts belong to its interface. The link state module runs the
// attach, bus reset and suspend on the free clock, and everything behind the
// input registers runs on the proxy's own clock gate, which closes when the
// port and its tunnel are quiet.
module port_proxy
  import istres_pkg::*;
#(
  parameter int EP_CONTEXTS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    tunnel_in_reset,

  // SLOT_AGE register field, synchronized to clk
  input  logic [7:0]              slot_age,

  // The proxy's gated clock, for the port slice's FIFO halves and prefetch
  // port B that only the proxy writes or reads.
  output logic                    clk_gated,

  // UTMI+
  output logic [7:0]              tx_data,
  output logic                    tx_valid,
  input  logic                    tx_ready,
  input  logic [7:0]              rx_data,
  input  logic                    rx_valid,
  input  logic                    rx_active,
  input  logic                    rx_error,
  input  logic [1:0]              line_state,
  output logic [1:0]              op_mode,
  output logic [1:0]              xcvr_select,
  output logic                    term_select,
  output logic                    suspend_m,

  // ingress FIFO write side
  output logic                    ingress_valid,
  output logic [31:0]             ingress_data,
  output logic                    ingress_last,
  input  logic                    ingress_ready,

  // notice FIFO read side
  input  logic                    notice_valid,
  input  logic [NOTICE_WIDTH-1:0] notice_data,
  output logic                    notice_ready,

  // free FIFO write side
  output logic                    free_valid,
  output logic [1:0]              free_slot,
  input  logic                    free_ready,

  // prefetch buffer port B
  output logic                    pref_read,
  output logic [8:0]              pref_addr,
  input  logic [31:0]             pref_rdata,

  output logic                    context_overflow
);

  localparam int INDEX_WIDTH = $clog2(EP_CONTEXTS);
  localparam int QUEUE_WIDTH = $clog2(OUT_QUEUE_ENTRIES + 1);
  localparam int TICK_WIDTH  = $clog2(SLOT_AGE_TICK_CYCLES);

  localparam logic [1:0] TOKEN_OUT   = 2'd0;
  localparam logic [1:0] TOKEN_IN    = 2'd1;
  localparam logic [1:0] TOKEN_SETUP = 2'd2;
  localparam logic [1:0] TOKEN_PING  = 2'd3;

  localparam logic [1:0] ANSWER_NAK  = 2'd0;
  localparam logic [1:0] ANSWER_ACK  = 2'd1;
  localparam logic [1:0] ANSWER_NYET = 2'd2;
  localparam logic [1:0] ANSWER_DATA = 2'd3;

  localparam logic [7:0] PID_NAK   = 8'h5A;
  localparam logic [7:0] PID_ACK   = 8'hD2;
  localparam logic [7:0] PID_NYET  = 8'h96;
  localparam logic [7:0] PID_DATA0 = 8'hC3;
  localparam logic [7:0] PID_DATA1 = 8'h4B;

  // Queue entry kinds. NONE is a packet that may change no context any more,
  // and REQUEST a SETUP with a standard request.
  localparam logic [1:0] ENTRY_NONE    = 2'd0;
  localparam logic [1:0] ENTRY_OUT     = 2'd1;
  localparam logic [1:0] ENTRY_SETUP   = 2'd2;
  localparam logic [1:0] ENTRY_REQUEST = 2'd3;

  // clock gate
  // The enable is an OR of registered flags, and the gate stays open one cycle
  // after the last of them falls, so a pulse raised on the last busy edge is
  // cleared again. Notices are taken only on edges that the region sees.
  logic [1:0] line_state_q;
  logic [1:0] line_last_q;
  logic       line_change_q;
  logic       notice_wake_q;
  logic       receiver_busy;
  logic       transmitter_busy;
  logic       packer_busy;
  logic       proxy_flags;
  logic       gate_held_q;
  logic       gate_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state_q  <= 2'd0;
      line_last_q   <= 2'd0;
      line_change_q <= 1'b0;
      notice_wake_q <= 1'b0;
      gate_held_q   <= 1'b1;
    end else begin
      line_state_q  <= line_state;
      line_last_q   <= line_state_q;
      line_change_q <= line_state_q != line_last_q;
      notice_wake_q <= notice_valid;
      gate_held_q   <= proxy_flags;
    end
  end

  assign gate_on = proxy_flags | gate_held_q;

  clock_gate u_cg_proxy (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // receive
  logic [7:0] byte_data;
  logic       activity;
  logic       line_active;
  logic       token_valid;
  logic [1:0] token_kind;
  logic [6:0] token_address;
  logic [3:0] token_endpoint;
  logic       data_pid;
  logic       data_toggle;
  logic       payload_valid;
  logic       packet_end;
  logic       packet_damaged;
  logic       ack_packet;
  logic       turnaround;
  logic       line_idle;

  utmi_receiver u_receiver (
    .clk            (clk_gated),
    .clk_free       (clk),
    .rst_n          (rst_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_active      (rx_active),
    .rx_error       (rx_error),
    .byte_data      (byte_data),
    .activity       (activity),
    .active         (line_active),
    .token_valid    (token_valid),
    .token_kind     (token_kind),
    .token_address  (token_address),
    .token_endpoint (token_endpoint),
    .data_pid       (data_pid),
    .data_toggle    (data_toggle),
    .payload_valid  (payload_valid),
    .packet_end     (packet_end),
    .packet_damaged (packet_damaged),
    .ack_packet     (ack_packet),
    .turnaround     (turnaround),
    .line_idle      (line_idle),
    .busy           (receiver_busy)
  );

  // link state, on the free clock
  logic chirp;
  logic packets_on;
  logic bus_reset;

  usb_link_state u_link_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .line_state  (line_state_q),
    .rx_active   (line_active),
    .op_mode     (op_mode),
    .xcvr_select (xcvr_select),
    .term_select (term_select),
    .suspend_m   (suspend_m),
    .chirp       (chirp),
    .packets_on  (packets_on),
    .bus_reset   (bus_reset)
  );

  // notices
  // A notice is taken only with notice_ready, so scan_en holding the gate
  // open never takes one twice.
  logic [1:0] notice_type;
  logic       notice_take;
  logic       slot_fill;
  logic       out_ack;
  logic       flush;
  logic       credit;
  logic       clear;

  assign notice_ready = gate_on;
  assign notice_take  = notice_valid && notice_ready;
  assign notice_type  = notice_data[NOTICE_TYPE_LSB +: 2];
  assign slot_fill    = notice_take && notice_type == NOTICE_SLOT_FILL;
  assign out_ack      = notice_take && notice_type == NOTICE_OUT_ACK;
  assign flush        = notice_take && notice_type == NOTICE_FLUSH;
  assign credit       = notice_take && notice_type == NOTICE_CREDIT;
  assign clear        = flush || tunnel_in_reset;

  // context and slot lookup
  logic                   lookup_valid_q;
  logic                   decide;
  logic                   token_ep0;
  logic                   context_hit;
  logic                   context_full;
  logic [INDEX_WIDTH-1:0] context_index;
  logic                   context_toggle;
  logic                   context_unsynchronized;
  logic                   allocate;
  logic                   host_ack;
  logic                   load_selected;
  logic                   load_toggle;
  logic                   set_partner;
  logic                   partner_overflow;
  logic                   setup_ack;
  logic                   out_acked;
  logic                   request_apply;
  logic [EP_CONTEXTS-1:0] request_hit;
  logic                   request_cancel;
  logic                   slot_hit;
  logic [1:0]             slot;
  logic [9:0]             slot_count;
  logic                   slot_toggle;
  logic                   ep0_match;
  logic [3:0]             token_match;
  logic                   slot_read;
  logic                   slot_sent;
  logic                   age_tick;
  logic [3:0]             release_slots;
  logic [3:0]             slot_full;
  logic [3:0]             slot_doubt;
  logic [3:0]             slot_stale;
  logic [EP_CONTEXTS-1:0] flush_flip;
  logic [EP_CONTEXTS-1:0] flush_set;
  logic                   record;
  logic [7:0]             record_interface;
  logic [7:0]             record_configuration;
  logic                   payload_load;
  logic [7:0]             payload_byte;

  // Tokens that arrive while the port chirps, reverts or is suspended are
  // not answered.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= token_valid && !activity && packets_on;
    end
  end

  assign decide    = lookup_valid_q && !activity;
  assign allocate  = decide && !context_hit && !context_full;
  assign token_ep0 = token_endpoint == 4'd0;

  // outstanding queue, declared here for the context updates
  logic [INDEX_WIDTH-1:0] queue_index_q [OUT_QUEUE_ENTRIES];
  logic [1:0]             queue_kind_q  [OUT_QUEUE_ENTRIES];
  logic [QUEUE_WIDTH-1:0] queue_count_q;
  logic                   pop;
  logic                   request_capture;
  logic [1:0]             packer_request;
  logic [3:0]             packer_request_endpoint;
  logic                   packer_request_in;
  logic                   packer_control_write;
  logic [7:0]             packer_interface_number;
  logic [7:0]             packer_configuration_value;
  logic                   packer_descriptor_read;

  assign pop           = out_ack && queue_count_q != '0;
  assign out_acked     = pop && queue_kind_q[0] == ENTRY_OUT;
  assign setup_ack     = pop && queue_kind_q[0][1];
  assign request_apply = pop && queue_kind_q[0] == ENTRY_REQUEST;

  endpoint_contexts #(
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_contexts (
    .clk                  (clk_gated),
    .rst_n                (rst_n),
    .lookup               (token_valid),
    .address              (token_address),
    .endpoint             (record ? tx_data[3:0] : token_endpoint),
    .direction_in         (token_kind == TOKEN_IN && !record),
    .hit                  (context_hit),
    .full                 (context_full),
    .index                (context_index),
    .toggle               (context_toggle),
    .unsynchronized       (context_unsynchronized),
    .allocate             (allocate),
    .load_selected        (load_selected),
    .load_toggle          (load_toggle),
    .set_partner          (set_partner),
    .partner_overflow     (partner_overflow),
    .notice_flip          (out_acked),
    .notice_set           (setup_ack),
    .notice_index         (notice_data[NOTICE_CONTEXT_LSB +: INDEX_WIDTH]),
    .request_capture      (request_capture),
    .request_kind         (packer_request),
    .request_endpoint     (packer_request_endpoint),
    .request_in           (packer_request_in),
    .interface_number     (packer_interface_number),
    .configuration_value  (packer_configuration_value),
    .request_apply        (request_apply),
    .request_clear        (clear || bus_reset),
    .request_hit          (request_hit),
    .record               (record),
    .record_interface     (record_interface),
    .record_configuration (record_configuration),
    .flush_flip           (flush_flip),
    .flush_set            (flush_set),
    .bus_reset            (bus_reset)
  );

  slot_table u_slots (
    .clk           (clk_gated),
    .rst_n         (rst_n),
    .fill          (slot_fill),
    .fill_slot     (notice_data[NOTICE_SLOT_LSB +: 2]),
    .fill_address  (notice_data[NOTICE_ADDR_LSB +: 7]),
    .fill_endpoint (notice_data[NOTICE_ENDPOINT_LSB +: 4]),
    .fill_count    (notice_data[NOTICE_COUNT_LSB +: 10]),
    .fill_toggle   (notice_data[NOTICE_TOGGLE_BIT]),
    .lookup        (token_valid && token_kind == TOKEN_IN),
    .address       (token_address),
    .endpoint      (token_endpoint),
    .hit           (slot_hit),
    .slot          (slot),
    .count         (slot_count),
    .toggle        (slot_toggle),
    .ep0_match     (ep0_match),
    .token_match   (token_match),
    .read          (slot_read),
    .sent          (slot_sent),
    .tick          (age_tick),
    .age_limit     (slot_age),
    .release_slots (release_slots),
    .restart       (clear),
    .full          (slot_full),
    .doubt         (slot_doubt),
    .stale         (slot_stale)
  );

  // slot age tick
  // The tick counter runs on the free clock while a slot is full, and its last
  // count opens the gate for the edge that ages the slots.
  logic [TICK_WIDTH-1:0] tick_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count_q <= '0;
    end else if (slot_full == 4'd0) begin
      tick_count_q <= '0;
    end else begin
      tick_count_q <= tick_count_q + TICK_WIDTH'(1);
    end
  end

  assign age_tick = tick_count_q == '1;

  // outstanding OUT and SETUP packets, oldest first
  logic                   push;
  logic [1:0]             push_kind;
  logic                   pending;
  logic                   room_out;
  logic                   room_setup;
  logic                   is_setup;
  logic [QUEUE_WIDTH-1:0] push_position;

  assign room_out      = queue_count_q < QUEUE_WIDTH'(MAX_OUT_FRAMES);
  assign room_setup    = queue_count_q < QUEUE_WIDTH'(OUT_QUEUE_ENTRIES);
  assign push_position = queue_count_q - QUEUE_WIDTH'(pop);

  // Standard requests count only on the default control pipe. A request
  // cancels the flip of every OUT packet queued behind its SETUP for a context
  // that it acts on, including one queued in the same cycle, because the host
  // sent those before the request completed.
  assign request_capture = push && is_setup && token_ep0 && packer_request != REQUEST_NONE;
  assign request_cancel  = request_apply && request_hit[context_index];

  always_comb begin
    if (request_capture) begin
      push_kind = ENTRY_REQUEST;
    end else if (is_setup) begin
      push_kind = ENTRY_SETUP;
    end else if (request_cancel) begin
      push_kind = ENTRY_NONE;
    end else begin
      push_kind = ENTRY_OUT;
    end
  end

  always_comb begin
    pending = 1'b0;
    for (int entry = 0; entry < OUT_QUEUE_ENTRIES; entry++) begin
      if (QUEUE_WIDTH'(entry) < queue_count_q && queue_kind_q[entry] != ENTRY_NONE &&
          queue_index_q[entry] == context_index) begin
        pending = 1'b1;
      end
    end
  end

  // A flushed packet was answered NYET or ACK, so the host has moved its
  // toggle already. We move ours as its acknowledgment would have.
  always_comb begin
    flush_flip = '0;
    flush_set  = '0;
    for (int entry = 0; entry < OUT_QUEUE_ENTRIES; entry++) begin
      for (int ctx = 0; ctx < EP_CONTEXTS; ctx++) begin
        if (clear && QUEUE_WIDTH'(entry) < queue_count_q && queue_index_q[entry] == INDEX_WIDTH'(ctx)) begin
          flush_flip[ctx] = flush_flip[ctx] | (queue_kind_q[entry] == ENTRY_OUT);
          flush_set[ctx]  = flush_set[ctx] | queue_kind_q[entry][1];
        end
      end
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else if (clear) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + QUEUE_WIDTH'(push) - QUEUE_WIDTH'(pop);
    end
  end

  // A bus reset leaves every queued packet without a context.
  always_ff @(posedge clk_gated) begin
    for (int entry = 0; entry < OUT_QUEUE_ENTRIES; entry++) begin
      if (push && QUEUE_WIDTH'(entry) == push_position) begin
        queue_index_q[entry] <= context_index;
        queue_kind_q[entry]  <= push_kind;
      end else if (pop && entry < OUT_QUEUE_ENTRIES - 1) begin
        queue_index_q[entry] <= queue_index_q[entry + 1];
        queue_kind_q[entry]  <= queue_kind_q[entry + 1];
        if (request_apply && queue_kind_q[entry + 1] == ENTRY_OUT && request_hit[queue_index_q[entry + 1]]) begin
          queue_kind_q[entry] <= ENTRY_NONE;
        end
      end
      if (bus_reset) begin
        queue_kind_q[entry] <= ENTRY_NONE;
      end
    end
  end

  // credit mirror, endpoint 0 is its own class
  // A SETUP takes a credit without having one, so both counters are signed
  // and can go below zero while SETUPs wait in the tunnel.
  logic signed [3:0] credit_general_q;
  logic signed [3:0] credit_ep0_q;
  logic              has_credit;

  assign has_credit = token_ep0 ? credit_ep0_q > 4'sd0 : credit_general_q > 4'sd0;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      credit_general_q <= 4'sd0;
      credit_ep0_q     <= 4'sd0;
    end else if (clear) begin
      credit_general_q <= 4'sd0;
      credit_ep0_q     <= 4'sd0;
    end else begin
      credit_general_q <= credit_general_q + 4'(credit && !notice_data[NOTICE_CLASS_BIT]) - 4'(push && !token_ep0);
      credit_ep0_q     <= credit_ep0_q + 4'(credit && notice_data[NOTICE_CLASS_BIT]) - 4'(push && token_ep0);
    end
  end

  // bus reset
  // The bus reset mark makes the tunnel restart, and the FLUSH that answers
  // it ends the restart here. A tunnel reset before that may have cleared the
  // mark from the ingress FIFO, so it is written again.
  logic reset_owed_q;
  logic reset_sent;
  logic restart_pending_q;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      reset_owed_q      <= 1'b0;
      restart_pending_q <= 1'b0;
    end else if (bus_reset) begin
      reset_owed_q      <= 1'b1;
      restart_pending_q <= 1'b1;
    end else begin
      if (tunnel_in_reset && restart_pending_q) begin
        reset_owed_q <= 1'b1;
      end else if (reset_sent) begin
        reset_owed_q <= 1'b0;
      end
      if (flush && !reset_owed_q) begin
        restart_pending_q <= 1'b0;
      end
    end
  end

  // token decision
  logic available;
  logic ready_for_data;
  logic open_for_out;
  logic out_ok;
  logic setup_ok;
  logic in_data;

  assign available      = context_hit || !context_full;
  assign ready_for_data = available && !tunnel_in_reset && !packer_busy && !restart_pending_q;
  assign open_for_out   = ready_for_data && room_out && has_credit;
  assign out_ok         = open_for_out && !pending;
  assign setup_ok       = ready_for_data && room_setup;
  assign in_data        = available && slot_hit && !tunnel_in_reset && !restart_pending_q;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      context_overflow <= 1'b0;
    end else begin
      context_overflow <= (decide && !context_hit && context_full) || partner_overflow;
    end
  end

  // OUT and SETUP data stage
  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_WAIT,
    OUT_RECEIVE
  } out_state_t;

  out_state_t out_state_q;
  logic       accepted_q;
  logic       expected_q;
  logic       any_toggle;
  logic       capturing_q;
  logic       capture_start;
  logic       data_end;
  logic       packer_lost;
  logic       packer_babble;
  logic       packer_complete;
  logic       damaged;
  logic       lost;

  logic [1:0] packet_kind;

  assign is_setup      = token_kind == TOKEN_SETUP;
  assign packet_kind   = is_setup ? KIND_SETUP : KIND_OUT;
  assign any_toggle    = !is_setup && context_unsynchronized;
  assign capture_start = out_state_q == OUT_WAIT && data_pid && accepted_q && (data_toggle == expected_q || any_toggle);
  assign data_end      = out_state_q == OUT_RECEIVE && packet_end;
  assign damaged       = packet_damaged || (capturing_q && (packer_babble || !packer_complete));
  assign lost          = packer_lost || clear;
  assign push          = data_end && capturing_q && !damaged && !lost;
  assign set_partner   = push && is_setup;

  // An unsynchronized OUT context takes whatever toggle the packet has, and
  // the context is still selected when the DATA packet comes.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      out_state_q <= OUT_IDLE;
      accepted_q  <= 1'b0;
      expected_q  <= 1'b0;
      capturing_q <= 1'b0;
    end else if (decide && (token_kind == TOKEN_OUT || token_kind == TOKEN_SETUP)) begin
      out_state_q <= OUT_WAIT;
      accepted_q  <= is_setup ? setup_ok : out_ok;
      expected_q  <= !is_setup && context_toggle;
    end else begin
      // a flush before the data takes back the credit that the token saw
      if (clear || bus_reset) begin
        accepted_q <= 1'b0;
      end
      unique case (out_state_q)
        OUT_WAIT: begin
          if (activity) begin
            if (data_pid) begin
              out_state_q <= OUT_RECEIVE;
            end else begin
              out_state_q <= OUT_IDLE;
            end
            if (capture_start) begin
              expected_q <= data_toggle;
            end
            capturing_q <= capture_start;
          end
        end
        OUT_RECEIVE: begin
          if (packet_end) begin
            out_state_q <= OUT_IDLE;
          end
        end
        OUT_IDLE: ;
      endcase
    end
  end

  ingress_packer #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_packer (
    .clk                 (clk_gated),
    .rst_n               (rst_n),
    .clear               (tunnel_in_reset),
    .flush               (flush),
    .start               (capture_start),
    .byte_valid          (payload_valid && capturing_q && out_state_q == OUT_RECEIVE),
    .byte_data           (byte_data),
    .finish              (data_end && capturing_q),
    .finish_bad          (packet_damaged),
    .kind                (packet_kind),
    .address             (token_address),
    .endpoint            (token_endpoint),
    .toggle              (data_toggle),
    .context_index       (context_index),
    .lost                (packer_lost),
    .babble              (packer_babble),
    .complete            (packer_complete),
    .busy                (packer_busy),
    .request             (packer_request),
    .request_endpoint    (packer_request_endpoint),
    .request_in          (packer_request_in),
    .control_write       (packer_control_write),
    .interface_number    (packer_interface_number),
    .configuration_value (packer_configuration_value),
    .descriptor_read     (packer_descriptor_read),
    .reset_request       (reset_owed_q),
    .reset_sent          (reset_sent),
    .ingress_valid       (ingress_valid),
    .ingress_data        (ingress_data),
    .ingress_last        (ingress_last),
    .ingress_ready       (ingress_ready)
  );

  // answer register
  logic       answer_valid_q;
  logic [1:0] answer_kind_q;
  logic       answer_toggle_q;
  logic       data_answer;
  logic [1:0] data_answer_kind;
  logic       fire;

  always_comb begin
    data_answer      = 1'b0;
    data_answer_kind = ANSWER_NAK;
    if (!damaged) begin
      if (!accepted_q || (capturing_q && lost)) begin
        data_answer      = !is_setup;
        data_answer_kind = ANSWER_NAK;
      end else if (!capturing_q) begin
        data_answer      = 1'b1;
        data_answer_kind = ANSWER_ACK;
      end else begin
        data_answer      = 1'b1;
        data_answer_kind = is_setup ? ANSWER_ACK : ANSWER_NYET;
      end
    end
  end

  // IN data from an unsynchronized context goes out with the far device's toggle.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid_q  <= 1'b0;
      answer_kind_q   <= ANSWER_NAK;
      answer_toggle_q <= 1'b0;
    end else if (decide && token_kind == TOKEN_IN) begin
      answer_valid_q  <= 1'b1;
      answer_kind_q   <= in_data ? ANSWER_DATA : ANSWER_NAK;
      answer_toggle_q <= context_unsynchronized ? slot_toggle : context_toggle;
    end else if (decide && token_kind == TOKEN_PING) begin
      answer_valid_q <= 1'b1;
      answer_kind_q  <= out_ok ? ANSWER_ACK : ANSWER_NAK;
    end else if (data_end && data_answer) begin
      answer_valid_q <= 1'b1;
      answer_kind_q  <= data_answer_kind;
    end else if (activity || turnaround) begin
      answer_valid_q <= 1'b0;
    end
  end

  assign fire      = answer_valid_q && turnaround && line_idle;
  assign slot_read = decide && token_kind == TOKEN_IN && in_data;

  // transmit
  logic [7:0] answer_pid;
  logic       spoiled;
  logic       packet_sent;

  always_comb begin
    case (answer_kind_q)
      ANSWER_NAK:  answer_pid = PID_NAK;
      ANSWER_ACK:  answer_pid = PID_ACK;
      ANSWER_NYET: answer_pid = PID_NYET;
      ANSWER_DATA: answer_pid = answer_toggle_q ? PID_DATA1 : PID_DATA0;
    endcase
  end

  utmi_transmitter u_transmitter (
    .clk           (clk_gated),
    .rst_n         (rst_n),
    .prepare       (slot_read),
    .prepare_slot  (slot),
    .prepare_count (slot_count),
    .start         (fire),
    .start_pid     (answer_pid),
    .start_data    (answer_kind_q == ANSWER_DATA),
    .spoil         (clear),
    .spoiled       (spoiled),
    .sent          (packet_sent),
    .chirp         (chirp),
    .payload_load  (payload_load),
    .payload_byte  (payload_byte),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .pref_read     (pref_read),
    .pref_addr     (pref_addr),
    .pref_rdata    (pref_rdata),
    .busy          (transmitter_busy)
  );

  // host handshake after IN data
  // A restart that empties the slot during the packet spoils it, so a clean
  // ACK always finds the slot that was sent, kept in doubt if a restart came
  // after the packet.
  logic ack_wait_q;
  logic release_slot;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      ack_wait_q <= 1'b0;
    end else if (fire && answer_kind_q == ANSWER_DATA) begin
      ack_wait_q <= 1'b1;
    end else if (packet_end || bus_reset) begin
      ack_wait_q <= 1'b0;
    end
  end

  // An unsynchronized IN context takes the frame's toggle when the data goes out.
  assign slot_sent     = packet_sent;
  assign host_ack      = ack_packet && ack_wait_q && !spoiled;
  assign release_slot  = host_ack;
  assign load_selected = host_ack || (push && !is_setup) || (slot_read && context_unsynchronized);
  assign load_toggle   = host_ack ? !answer_toggle_q : slot_read ? slot_toggle : expected_q;

  // control direction per context
  // Each OUT context keeps the direction of its latest queued SETUP. In a
  // control write the OUT and PING tokens on endpoint 0 belong to the data
  // stage, and slot 0 may already hold the status packet, so they must not
  // free it. A context that has seen no SETUP counts as a control read.
  logic [EP_CONTEXTS-1:0] control_write_q;
  logic                   write_stage;

  always_ff @(posedge clk_gated) begin
    if (allocate) begin
      control_write_q[context_index] <= 1'b0;
    end else if (push && is_setup) begin
      control_write_q[context_index] <= packer_control_write;
    end
  end

  assign write_stage = context_hit && control_write_q[context_index];

  // configuration descriptor parser
  // Every GetDescriptor(CONFIGURATION) opens a watch on the data stage of its
  // address. We then follow the descriptors in the IN data that we send from
  // there, take bConfigurationValue from the configuration descriptor, and
  // record the interface of each OUT endpoint under that configuration. Data
  // sent again after a lost ACK is skipped, since we took its bytes the first
  // time, and the watch closes at the status stage or a new SETUP. The record
  // waits a cycle, so that the context lookup starts from registers (record_q
  // and tx_data, which then holds the byte).
  typedef enum logic [1:0] {
    KIND_OTHER,
    KIND_CONFIGURATION,
    KIND_INTERFACE,
    KIND_ENDPOINT
  } descriptor_kind_t;

  descriptor_kind_t kind_q;
  logic             watch_q;
  logic [6:0]       watch_address_q;
  logic             watch_open;
  logic             watched;
  logic             unacked_q;
  logic [7:0]       remaining_q;
  logic [2:0]       offset_q;
  logic [7:0]       configuration_q;
  logic [7:0]       interface_q;
  logic             interface_seen_q;
  logic             record_q;
  logic             parse_byte;
  logic             descriptor_last;

  assign watch_open      = push && is_setup && token_ep0 && packer_descriptor_read;
  assign watched         = watch_q && token_ep0 && token_address == watch_address_q;
  assign parse_byte      = watched && payload_load && !unacked_q;
  assign descriptor_last = remaining_q == 8'd1;

  assign record               = record_q;
  assign record_interface     = interface_q;
  assign record_configuration = configuration_q;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      watch_q         <= 1'b0;
      watch_address_q <= 7'd0;
      unacked_q       <= 1'b0;
      record_q        <= 1'b0;
    end else if (watch_open) begin
      watch_q         <= 1'b1;
      watch_address_q <= token_address;
      unacked_q       <= 1'b0;
    end else begin
      record_q        <= parse_byte && kind_q == KIND_ENDPOINT && offset_q == 3'd2 && interface_seen_q &&
                         !payload_byte[7] && payload_byte[3:0] != 4'd0;
      if ((decide && token_kind != TOKEN_IN && watched) || clear || bus_reset ||
          (parse_byte && offset_q == 3'd0 && payload_byte < 8'd2)) begin
        watch_q <= 1'b0;
      end
      if (packet_sent && watched) begin
        unacked_q <= 1'b1;
      end else if (host_ack && watched) begin
        unacked_q <= 1'b0;
      end
    end
  end

  // descriptor fields
  // offset_q counts the bytes of the descriptor under way and stops at 7,
  // since every field that we take lies below that.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      kind_q           <= KIND_OTHER;
      offset_q         <= 3'd0;
      remaining_q      <= 8'd0;
      configuration_q  <= 8'd0;
      interface_seen_q <= 1'b0;
    end else if (watch_open) begin
      kind_q           <= KIND_OTHER;
      offset_q         <= 3'd0;
      configuration_q  <= 8'd0;
      interface_seen_q <= 1'b0;
    end else if (parse_byte) begin
      remaining_q <= (offset_q == 3'd0 ? payload_byte : remaining_q) - 8'd1;
      if (offset_q != 3'd0 && descriptor_last) begin
        offset_q <= 3'd0;
      end else if (offset_q != 3'd7) begin
        offset_q <= offset_q + 3'd1;
      end
      if (offset_q == 3'd1) begin
        unique case (payload_byte)
          8'h02:   kind_q <= KIND_CONFIGURATION;
          8'h04:   kind_q <= KIND_INTERFACE;
          8'h05:   kind_q <= KIND_ENDPOINT;
          default: kind_q <= KIND_OTHER;
        endcase
      end
      if (kind_q == KIND_CONFIGURATION && offset_q == 3'd5) begin
        configuration_q <= payload_byte;
      end
      if (kind_q == KIND_INTERFACE && offset_q == 3'd2) begin
        interface_seen_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (parse_byte && kind_q == KIND_INTERFACE && offset_q == 3'd2) begin
      interface_q <= payload_byte;
    end
  end

  // slot release
  // The status stage of a control read or a new control transfer to a device
  // ends its data in slot 0, and a SETUP to any other control endpoint ends
  // the data of that endpoint in slots 1 to 3. An IN that finds nothing for
  // the stale slots of its class, which the host has stopped reading. The
  // restart after a bus reset empties every slot.
  logic [3:0] token_slot;
  logic [3:0] class_slots;
  logic       ep0_release;
  logic       setup_release;
  logic       stale_release;

  assign token_slot    = 4'(1 << slot);
  assign class_slots   = token_ep0 ? 4'b0001 : 4'b1110;
  assign ep0_release   = decide && token_ep0 && ep0_match &&
                         (token_kind == TOKEN_SETUP || (token_kind != TOKEN_IN && !write_stage));
  assign setup_release = decide && token_kind == TOKEN_SETUP;
  assign stale_release = decide && token_kind == TOKEN_IN && !slot_hit;

  always_comb begin
    release_slots = '0;
    if (release_slot) begin
      release_slots = release_slots | token_slot;
    end
    if (ep0_release) begin
      release_slots = release_slots | 4'b0001;
    end
    if (setup_release) begin
      release_slots = release_slots | token_match;
    end
    if (stale_release) begin
      release_slots = release_slots | (slot_stale & class_slots);
    end
    if (clear && restart_pending_q) begin
      release_slots = 4'b1111;
    end
  end

  // slot-free notices
  // Every slot that we empty is owed a notice, including those that a flush
  // empties. While the tunnel is in reset it forgets our slots, so every slot
  // that is empty then is owed one once the reset ends, all four after rst_n.
  // The owed notices go out straight from their register, lowest slot first.
  logic [3:0] free_owed_q;
  logic [3:0] freed;
  logic [3:0] free_taken;

  assign freed      = (release_slots & slot_full) | (flush ? slot_full & ~slot_doubt : 4'd0);
  assign free_valid = free_owed_q != 4'd0 && !tunnel_in_reset;
  assign free_taken = free_valid && free_ready ? 4'(1 << free_slot) : 4'd0;

  always_comb begin
    free_slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (free_owed_q[i]) begin
        free_slot = 2'(i);
      end
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      free_owed_q <= 4'b1111;
    end else if (tunnel_in_reset) begin
      free_owed_q <= ~(slot_full & slot_doubt & ~release_slots);
    end else begin
      free_owed_q <= (free_owed_q & ~free_taken) | freed;
    end
  end

  // gate flags
  // Each term is a register or a decode of registers. A tunnel reset holds the
  // gate open so that the queue, credits and slots are cleared, and with them
  // the slice's FIFO pointers on clk_gated, and a notice opens it for the edge
  // that takes the notice. Every push of ingress_valid or free_valid and every
  // prefetch read up to its capture is a flag too, so the slice sees each of
  // them. The link state's chirp and bus reset, the owed bus reset mark and
  // the age tick are the rest.
  assign proxy_flags = receiver_busy | lookup_valid_q | transmitter_busy | packer_busy | ingress_valid |
                       (free_owed_q != 4'd0) | notice_wake_q | tunnel_in_reset | line_change_q |
                       chirp | bus_reset | reset_owed_q | age_tick;

endmodule
