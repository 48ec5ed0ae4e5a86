// Port proxy: answers the host on one UTMI+ port on behalf of the far device.
// A token goes through a fixed pipeline (check, parallel context and slot
// lookup, decision) and its answer starts exactly seven cycles after its last
// byte: NAK, ACK, NYET, or IN data read from a prefetch slot. OUT and SETUP data
// go to the tunnel through the ingress FIFO, and a context stays pending until
// the tunnel reports the link acknowledgment, which is also when its toggle moves.
// We accept a packet only with a far-end credit of its class, mirrored from the
// tunnel's CREDIT notices. Everything behind the input registers runs on the
// proxy's own clock gate, which closes when the port and its tunnel are quiet.
module port_proxy
  import istres_pkg::*;
#(
  parameter int EP_CONTEXTS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    tunnel_in_reset,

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
  localparam int QUEUE_WIDTH = $clog2(MAX_OUT_FRAMES + 1);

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

  // High-speed, normal operation, never suspended. These stay constant because
  // suspend_m low would stop the PHY clock that this block runs on.
  assign op_mode     = 2'b00;
  assign xcvr_select = 2'b00;
  assign term_select = 1'b0;
  assign suspend_m   = 1'b1;

  // the spare notice bit carries nothing here
  logic unused_inputs;
  assign unused_inputs = notice_data[10];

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
  logic                   context_hit;
  logic                   context_full;
  logic [INDEX_WIDTH-1:0] context_index;
  logic                   context_toggle;
  logic                   allocate;
  logic                   host_ack;
  logic                   set_partner;
  logic                   setup_ack;
  logic                   pop;
  logic                   slot_hit;
  logic [1:0]             slot;
  logic [9:0]             slot_count;
  logic                   release_slot;
  logic                   ep0_match;
  logic                   setup_release;
  logic [EP_CONTEXTS-1:0] flush_flip;
  logic [EP_CONTEXTS-1:0] flush_set;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= token_valid && !activity;
    end
  end

  assign decide   = lookup_valid_q && !activity;
  assign allocate = decide && !context_hit && !context_full;

  endpoint_contexts #(
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_contexts (
    .clk           (clk_gated),
    .rst_n         (rst_n),
    .lookup        (token_valid),
    .address       (token_address),
    .endpoint      (token_endpoint),
    .direction_in  (token_kind == TOKEN_IN),
    .hit           (context_hit),
    .full          (context_full),
    .index         (context_index),
    .toggle        (context_toggle),
    .allocate      (allocate),
    .flip_selected (host_ack),
    .set_partner   (set_partner),
    .notice_flip   (pop && !setup_ack),
    .notice_set    (setup_ack),
    .notice_index  (notice_data[NOTICE_CONTEXT_LSB +: INDEX_WIDTH]),
    .flush_flip    (flush_flip),
    .flush_set     (flush_set)
  );

  slot_table u_slots (
    .clk           (clk_gated),
    .rst_n         (rst_n),
    .clear         (clear),
    .fill          (slot_fill),
    .fill_slot     (notice_data[NOTICE_SLOT_LSB +: 2]),
    .fill_address  (notice_data[NOTICE_ADDR_LSB +: 7]),
    .fill_endpoint (notice_data[NOTICE_ENDPOINT_LSB +: 4]),
    .fill_count    (notice_data[NOTICE_COUNT_LSB +: 10]),
    .lookup        (token_valid && token_kind == TOKEN_IN),
    .address       (token_address),
    .endpoint      (token_endpoint),
    .hit           (slot_hit),
    .slot          (slot),
    .count         (slot_count),
    .ep0_match     (ep0_match),
    .release_slot  (release_slot),
    .release_ep0   (setup_release)
  );

  // outstanding OUT and SETUP packets, oldest first
  logic [INDEX_WIDTH-1:0] queue_index_q [MAX_OUT_FRAMES];
  logic [MAX_OUT_FRAMES-1:0] queue_setup_q;
  logic [QUEUE_WIDTH-1:0] queue_count_q;
  logic                   push;
  logic                   pending;
  logic                   room;

  assign pop       = out_ack && queue_count_q != '0;
  assign setup_ack = pop && queue_setup_q[0];
  assign room      = queue_count_q < QUEUE_WIDTH'(MAX_OUT_FRAMES);

  always_comb begin
    pending = 1'b0;
    for (int entry = 0; entry < MAX_OUT_FRAMES; entry++) begin
      if (QUEUE_WIDTH'(entry) < queue_count_q && queue_index_q[entry] == context_index) begin
        pending = 1'b1;
      end
    end
  end

  // A flushed packet was answered NYET or ACK, so the host has moved its
  // toggle already. We move ours as its acknowledgment would have.
  always_comb begin
    flush_flip = '0;
    flush_set  = '0;
    for (int entry = 0; entry < MAX_OUT_FRAMES; entry++) begin
      for (int ctx = 0; ctx < EP_CONTEXTS; ctx++) begin
        if (clear && QUEUE_WIDTH'(entry) < queue_count_q && queue_index_q[entry] == INDEX_WIDTH'(ctx)) begin
          flush_flip[ctx] = flush_flip[ctx] | !queue_setup_q[entry];
          flush_set[ctx]  = flush_set[ctx] | queue_setup_q[entry];
        end
      end
    end
  end

  logic [QUEUE_WIDTH-1:0] push_position;

  assign push_position = queue_count_q - QUEUE_WIDTH'(pop);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else if (clear) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + QUEUE_WIDTH'(push) - QUEUE_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int entry = 0; entry < MAX_OUT_FRAMES; entry++) begin
      if (push && QUEUE_WIDTH'(entry) == push_position) begin
        queue_index_q[entry] <= context_index;
        queue_setup_q[entry] <= token_kind == TOKEN_SETUP;
      end else if (pop && entry < MAX_OUT_FRAMES - 1) begin
        queue_index_q[entry] <= queue_index_q[entry + 1];
        queue_setup_q[entry] <= queue_setup_q[entry + 1];
      end
    end
  end

  // credit mirror, endpoint 0 is its own class
  logic [2:0] credit_general_q;
  logic [2:0] credit_ep0_q;
  logic       token_ep0;
  logic       has_credit;

  assign token_ep0  = token_endpoint == 4'd0;
  assign has_credit = token_ep0 ? credit_ep0_q != 3'd0 : credit_general_q != 3'd0;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      credit_general_q <= 3'd0;
      credit_ep0_q     <= 3'd0;
    end else if (clear) begin
      credit_general_q <= 3'd0;
      credit_ep0_q     <= 3'd0;
    end else begin
      credit_general_q <= credit_general_q + 3'(credit && !notice_data[NOTICE_CLASS_BIT]) - 3'(push && !token_ep0);
      credit_ep0_q     <= credit_ep0_q + 3'(credit && notice_data[NOTICE_CLASS_BIT]) - 3'(push && token_ep0);
    end
  end

  // token decision
  logic open_for_out;
  logic out_ok;
  logic in_data;

  assign open_for_out = (context_hit || !context_full) && room && has_credit && !tunnel_in_reset && !packer_busy;
  assign out_ok       = open_for_out && !pending;
  assign in_data      = (context_hit || !context_full) && slot_hit && !tunnel_in_reset;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      context_overflow <= 1'b0;
    end else begin
      context_overflow <= decide && !context_hit && context_full;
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
  logic       capturing_q;
  logic       capture_start;
  logic       data_end;
  logic       is_setup;
  logic       packer_lost;
  logic       packer_babble;
  logic       packer_complete;
  logic       damaged;
  logic       lost;

  logic [1:0] packet_kind;

  assign is_setup      = token_kind == TOKEN_SETUP;
  assign packet_kind   = is_setup ? KIND_SETUP : KIND_OUT;
  assign capture_start = out_state_q == OUT_WAIT && data_pid && accepted_q && data_toggle == expected_q;
  assign data_end      = out_state_q == OUT_RECEIVE && packet_end;
  assign damaged       = packet_damaged || (capturing_q && (packer_babble || !packer_complete));
  assign lost          = packer_lost || clear;
  assign push          = data_end && capturing_q && !damaged && !lost;
  assign set_partner   = push && is_setup;
  assign setup_release = set_partner && ep0_match;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      out_state_q <= OUT_IDLE;
      accepted_q  <= 1'b0;
      expected_q  <= 1'b0;
      capturing_q <= 1'b0;
    end else if (decide && (token_kind == TOKEN_OUT || token_kind == TOKEN_SETUP)) begin
      out_state_q <= OUT_WAIT;
      accepted_q  <= is_setup ? open_for_out : out_ok;
      expected_q  <= !is_setup && context_toggle;
    end else begin
      // a flush before the data takes back the credit that the token saw
      if (clear) begin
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
    .clk           (clk_gated),
    .rst_n         (rst_n),
    .clear         (tunnel_in_reset),
    .flush         (flush),
    .start         (capture_start),
    .byte_valid    (payload_valid && capturing_q && out_state_q == OUT_RECEIVE),
    .byte_data     (byte_data),
    .finish        (data_end && capturing_q),
    .finish_bad    (packet_damaged),
    .kind          (packet_kind),
    .address       (token_address),
    .endpoint      (token_endpoint),
    .toggle        (expected_q),
    .context_index (context_index),
    .lost          (packer_lost),
    .babble        (packer_babble),
    .complete      (packer_complete),
    .busy          (packer_busy),
    .ingress_valid (ingress_valid),
    .ingress_data  (ingress_data),
    .ingress_last  (ingress_last),
    .ingress_ready (ingress_ready)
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

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid_q  <= 1'b0;
      answer_kind_q   <= ANSWER_NAK;
      answer_toggle_q <= 1'b0;
    end else if (decide && token_kind == TOKEN_IN) begin
      answer_valid_q  <= 1'b1;
      answer_kind_q   <= in_data ? ANSWER_DATA : ANSWER_NAK;
      answer_toggle_q <= context_toggle;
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

  assign fire = answer_valid_q && turnaround && line_idle;

  // transmit
  logic [7:0] answer_pid;
  logic       spoiled;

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
    .prepare       (decide && token_kind == TOKEN_IN && in_data),
    .prepare_slot  (slot),
    .prepare_count (slot_count),
    .start         (fire),
    .start_pid     (answer_pid),
    .start_data    (answer_kind_q == ANSWER_DATA),
    .spoil         (clear),
    .spoiled       (spoiled),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .pref_read     (pref_read),
    .pref_addr     (pref_addr),
    .pref_rdata    (pref_rdata),
    .busy          (transmitter_busy)
  );

  // host handshake after IN data
  logic ack_wait_q;
  logic slot_owned_q;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      ack_wait_q   <= 1'b0;
      slot_owned_q <= 1'b0;
    end else if (fire && answer_kind_q == ANSWER_DATA) begin
      ack_wait_q   <= 1'b1;
      slot_owned_q <= 1'b1;
    end else begin
      if (packet_end) begin
        ack_wait_q <= 1'b0;
      end
      if (packet_end || clear) begin
        slot_owned_q <= 1'b0;
      end
    end
  end

  assign host_ack     = ack_packet && ack_wait_q && !spoiled;
  assign release_slot = host_ack && slot_owned_q && !clear;

  // slot-free notice
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_slot  <= 2'd0;
    end else if (tunnel_in_reset) begin
      free_valid <= 1'b0;
    end else if (release_slot || setup_release) begin
      free_valid <= 1'b1;
      free_slot  <= setup_release ? 2'd0 : slot;
    end else if (free_ready) begin
      free_valid <= 1'b0;
    end
  end

  // gate flags
  // Each term is a register. A tunnel reset holds the gate open so that the
  // queue, credits and slots are cleared, and with them the slice's FIFO
  // pointers on clk_gated, and a notice opens it for the edge that takes the
  // notice. Every push of ingress_valid or free_valid and every prefetch read
  // up to its capture is a flag too, so the slice sees each of them.
  assign proxy_flags = receiver_busy | lookup_valid_q | transmitter_busy | packer_busy | ingress_valid |
                       free_valid | notice_wake_q | tunnel_in_reset | line_change_q;

endmodule
