// One tunnel of the link protocol. OUT and SETUP packets become DATA frames
// whose payload waits in the retransmit ring until the peer acknowledges
// them, and received IN DATA frames go into the prefetch slots. A bus reset
// mark from the proxy restarts the tunnel. The link state block runs
// resynchronization, the counts and the timer, and this level joins the
// blocks, sends their notices to the proxy in order and notices when the
// proxy side was reset.
module tunnel
  import istres_pkg::*;
#(
  parameter int TUNNEL      = 0,
  parameter int EP_CONTEXTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // ingress FIFO
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,

  // slot-free FIFO
  input  logic        free_valid,
  input  logic [1:0]  free_slot,
  output logic        free_ready,

  // notice FIFO
  output logic        notice_valid,
  output logic [25:0] notice_data,
  input  logic        notice_ready,

  // retransmit ring
  output logic        retx_enable,
  output logic        retx_write,
  output logic [8:0]  retx_addr,
  output logic [31:0] retx_wdata,
  input  logic [31:0] retx_rdata,

  // prefetch buffer port A
  output logic        pref_write,
  output logic [8:0]  pref_addr,
  output logic [31:0] pref_wdata,

  // packet mux
  output logic        tx_request,
  output logic [7:0]  tx_length,
  input  logic        tx_grant,
  output logic        tx_valid,
  output logic [31:0] tx_data,
  output logic        tx_last,

  // receiver bus
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        rx_first,
  input  logic [1:0]  rx_tunnel,
  input  logic        rx_end,
  input  logic        rx_crc_ok,

  // configuration
  input  logic [15:0] replay_timeout,
  input  logic        enable,
  input  logic [3:0]  far_hop,
  input  logic        link_up,
  input  logic        proxy_in_reset,

  // status
  output logic        busy,
  output logic        up,
  output logic        replay_started
);

  logic        hold;
  logic        restart;
  logic        take_counts;
  logic        replay_expired;
  logic        nak_taken;
  logic        timer_running;
  logic [7:0]  rx_expected;
  logic [7:0]  granted_general;
  logic [7:0]  granted_ep0;
  logic        credit_general_ok;
  logic        credit_ep0_ok;
  logic        resync_owed;
  logic        resync_ack_owed;
  logic        nak_owed;
  logic        counts_owed;
  logic        flush_owed;
  logic        flush_ready;
  logic        credit_notice_valid;
  logic        credit_notice_ep0;
  logic        drain;
  logic        mark_seen;
  logic        bus_reset_seen;
  logic        bus_reset_pending;
  logic        commit_ep0;
  logic        commit_general;

  logic        table_full;
  logic        write_valid;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        write_taken;
  logic        commit;
  logic [8:0]  commit_start;
  logic [31:0] commit_trailer;

  logic        ack_progress;
  logic        unacknowledged;
  logic        data_held;
  logic        nak_answer;
  logic        sent_resync;
  logic        sent_resync_ack;
  logic        sent_control;
  logic        sent_data;
  logic        spend_general;
  logic        spend_ep0;
  logic        ack_notice_valid;
  logic [4:0]  ack_notice_context;

  logic        grant_general;
  logic        grant_ep0;
  logic [1:0]  record_free_general;
  logic        record_free_ep0;
  logic [6:0]  in_address;
  logic [3:0]  in_endpoint;
  logic [7:0]  in_built;
  logic        built_stale;
  logic        setup_renewed;
  logic        apply_valid;
  logic [3:0]  apply_type;
  logic        apply_nak;
  logic [7:0]  apply_ack;
  logic [7:0]  apply_credit_general;
  logic [7:0]  apply_credit_ep0;
  logic        apply_accepted;
  logic        apply_behind;
  logic        apply_ahead;
  logic        fill_notice_valid;
  logic [25:0] fill_notice_data;

  logic        ingress_busy;
  logic        transmit_busy;
  logic        receive_busy;

  logic        proxy_reset;

  logic        notice_load;
  logic        flush_taken;
  logic        ack_notice_taken;
  logic        fill_notice_taken;
  logic        credit_taken;

  // Proxy reset. The level comes from the ingress FIFO's reset handshake on
  // the ungated core clock, and it stays high until our gated clock has taken
  // at least one edge with it, so no sticky flag is needed here.
  assign proxy_reset = proxy_in_reset;

  tunnel_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .drain          (drain),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_last        (in_last),
    .in_ready       (in_ready),
    .table_full     (table_full),
    .write_taken    (write_taken),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .commit         (commit),
    .commit_start   (commit_start),
    .commit_trailer (commit_trailer),
    .mark_seen      (mark_seen),
    .bus_reset_seen (bus_reset_seen),
    .ingress_busy   (ingress_busy)
  );

  tunnel_link_state u_link_state (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_up              (link_up),
    .enable               (enable),
    .replay_timeout       (replay_timeout),
    .apply_valid          (apply_valid),
    .apply_type           (apply_type),
    .apply_nak            (apply_nak),
    .apply_credit_general (apply_credit_general),
    .apply_credit_ep0     (apply_credit_ep0),
    .apply_accepted       (apply_accepted),
    .apply_behind         (apply_behind),
    .apply_ahead          (apply_ahead),
    .ack_progress         (ack_progress),
    .unacknowledged       (unacknowledged),
    .sent_resync          (sent_resync),
    .sent_resync_ack      (sent_resync_ack),
    .sent_control         (sent_control),
    .sent_data            (sent_data),
    .spend_general        (spend_general),
    .spend_ep0            (spend_ep0),
    .nak_answer           (nak_answer),
    .data_held         (data_held),
    .grant_general        (grant_general),
    .grant_ep0            (grant_ep0),
    .record_free_general  (record_free_general),
    .record_free_ep0      (record_free_ep0),
    .flush_taken          (flush_taken),
    .credit_taken         (credit_taken),
    .commit_general       (commit_general),
    .commit_ep0           (commit_ep0),
    .mark_seen            (mark_seen),
    .bus_reset_seen       (bus_reset_seen),
    .proxy_reset          (proxy_reset),
    .up                   (up),
    .hold                 (hold),
    .restart              (restart),
    .take_counts          (take_counts),
    .replay_expired       (replay_expired),
    .nak_taken            (nak_taken),
    .timer_running        (timer_running),
    .rx_expected          (rx_expected),
    .granted_general      (granted_general),
    .granted_ep0          (granted_ep0),
    .credit_general_ok    (credit_general_ok),
    .credit_ep0_ok        (credit_ep0_ok),
    .resync_owed          (resync_owed),
    .resync_ack_owed      (resync_ack_owed),
    .bus_reset_pending    (bus_reset_pending),
    .nak_owed             (nak_owed),
    .counts_owed          (counts_owed),
    .flush_owed           (flush_owed),
    .flush_ready          (flush_ready),
    .credit_notice_valid  (credit_notice_valid),
    .credit_notice_ep0    (credit_notice_ep0),
    .drain                (drain)
  );

  tunnel_transmit #(
    .TUNNEL      (TUNNEL),
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_transmit (
    .clk                (clk),
    .rst_n              (rst_n),
    .commit             (commit),
    .commit_start       (commit_start),
    .commit_trailer     (commit_trailer),
    .table_full         (table_full),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_taken        (write_taken),
    .retx_enable        (retx_enable),
    .retx_write         (retx_write),
    .retx_addr          (retx_addr),
    .retx_wdata         (retx_wdata),
    .retx_rdata         (retx_rdata),
    .tx_request         (tx_request),
    .tx_length          (tx_length),
    .tx_grant           (tx_grant),
    .tx_valid           (tx_valid),
    .tx_data            (tx_data),
    .tx_last            (tx_last),
    .enable             (enable),
    .far_hop            (far_hop),
    .up                 (up),
    .hold               (hold),
    .restart            (restart),
    .take_counts        (take_counts),
    .replay_expired     (replay_expired),
    .nak_taken          (nak_taken),
    .apply_ack          (apply_ack),
    .rx_expected        (rx_expected),
    .granted_general    (granted_general),
    .granted_ep0        (granted_ep0),
    .credit_general_ok  (credit_general_ok),
    .credit_ep0_ok      (credit_ep0_ok),
    .resync_owed        (resync_owed),
    .resync_ack_owed    (resync_ack_owed),
    .bus_reset_pending  (bus_reset_pending),
    .nak_owed           (nak_owed),
    .counts_owed        (counts_owed),
    .proxy_reset        (proxy_reset),
    .in_address         (in_address),
    .in_endpoint        (in_endpoint),
    .in_built           (in_built),
    .built_stale        (built_stale),
    .setup_renewed      (setup_renewed),
    .ack_progress       (ack_progress),
    .unacknowledged     (unacknowledged),
    .data_held       (data_held),
    .nak_answer         (nak_answer),
    .sent_resync        (sent_resync),
    .sent_resync_ack    (sent_resync_ack),
    .sent_control       (sent_control),
    .sent_data          (sent_data),
    .spend_general      (spend_general),
    .spend_ep0          (spend_ep0),
    .ack_notice_valid   (ack_notice_valid),
    .ack_notice_context (ack_notice_context),
    .ack_notice_taken   (ack_notice_taken),
    .transmit_busy      (transmit_busy),
    .replay_started     (replay_started)
  );

  tunnel_receive #(
    .TUNNEL (TUNNEL)
  ) u_receive (
    .clk                  (clk),
    .rst_n                (rst_n),
    .enable               (enable),
    .up                   (up),
    .restart              (restart),
    .proxy_reset          (proxy_reset),
    .rx_expected          (rx_expected),
    .rx_valid             (rx_valid),
    .rx_data              (rx_data),
    .rx_first             (rx_first),
    .rx_tunnel            (rx_tunnel),
    .rx_end               (rx_end),
    .rx_crc_ok            (rx_crc_ok),
    .pref_write           (pref_write),
    .pref_addr            (pref_addr),
    .pref_wdata           (pref_wdata),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .free_ready           (free_ready),
    .grant_general        (grant_general),
    .grant_ep0            (grant_ep0),
    .record_free_general  (record_free_general),
    .record_free_ep0      (record_free_ep0),
    .apply_valid          (apply_valid),
    .apply_type           (apply_type),
    .apply_nak            (apply_nak),
    .apply_ack            (apply_ack),
    .apply_credit_general (apply_credit_general),
    .apply_credit_ep0     (apply_credit_ep0),
    .apply_accepted       (apply_accepted),
    .apply_behind         (apply_behind),
    .apply_ahead          (apply_ahead),
    .in_address           (in_address),
    .in_endpoint          (in_endpoint),
    .in_built             (in_built),
    .built_stale          (built_stale),
    .setup_renewed        (setup_renewed),
    .fill_notice_valid    (fill_notice_valid),
    .fill_notice_data     (fill_notice_data),
    .fill_notice_taken    (fill_notice_taken),
    .receive_busy         (receive_busy)
  );

  // commits by class, for the credit mirror
  assign commit_ep0     = commit & (commit_trailer[TRAILER_ENDPOINT_LSB +: 4] == 4'd0);
  assign commit_general = commit & (commit_trailer[TRAILER_ENDPOINT_LSB +: 4] != 4'd0);

  // Notices leave in a fixed order of priority: FLUSH, OUT_ACK, SLOT_FILL,
  // CREDIT. Nothing leaves while a FLUSH is owed, and a proxy reset empties
  // the notice register, since the FIFO behind it is being reset as well.
  assign notice_load       = (~notice_valid | notice_ready) & ~proxy_reset;
  assign flush_taken       = notice_load & flush_ready;
  assign ack_notice_taken  = notice_load & ~flush_owed & ack_notice_valid;
  assign fill_notice_taken = notice_load & ~flush_owed & ~ack_notice_valid & fill_notice_valid;
  assign credit_taken      = notice_load & ~flush_owed & ~ack_notice_valid & ~fill_notice_valid & credit_notice_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
      notice_data  <= '0;
    end else if (proxy_reset) begin
      notice_valid <= 1'b0;
    end else if (notice_load) begin
      notice_valid <= flush_ready | (~flush_owed & (ack_notice_valid | fill_notice_valid | credit_notice_valid));
      if (flush_owed) begin
        notice_data <= {NOTICE_FLUSH, 24'd0};
      end else if (ack_notice_valid) begin
        notice_data <= {NOTICE_OUT_ACK, 24'd0} | (26'(ack_notice_context) << NOTICE_CONTEXT_LSB);
      end else if (fill_notice_valid) begin
        notice_data <= fill_notice_data;
      end else begin
        notice_data <= {NOTICE_CREDIT, 24'd0} | (26'(credit_notice_ep0) << NOTICE_CLASS_BIT);
      end
    end
  end

  // The gate stays open while any of these holds, so a stopped clock never
  // strands a frame, a timer or a notice. A pending proxy reset is left out,
  // because the flush mark wakes us.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= in_valid | free_valid | ingress_busy | transmit_busy | receive_busy |
              timer_running | notice_valid | flush_owed | credit_notice_valid | proxy_reset;
    end
  end

endmodule
