// Resynchronization state, counts, owed flags and the tunnel's one timer.
// A restart (reset, link or enable rising, or a received RESYNC) clears the
// counts and sets hold, and the timer then serves, by state, as the quiet
// wait before the first RESYNC, the RESYNC repeat, the replay timeout or the
// keepalive that repeats our credit counts.
module tunnel_link_state
  import istres_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,
  input  logic        enable,
  input  logic [15:0] replay_timeout,

  input  logic        apply_valid,
  input  logic [3:0]  apply_type,
  input  logic        apply_nak,
  input  logic [7:0]  apply_credit_general,
  input  logic [7:0]  apply_credit_ep0,
  input  logic        apply_accepted,
  input  logic        apply_behind,
  input  logic        apply_ahead,

  input  logic        ack_progress,
  input  logic        unacknowledged,
  input  logic        sent_resync,
  input  logic        sent_resync_ack,
  input  logic        sent_control,
  input  logic        sent_data,
  input  logic        spend_general,
  input  logic        spend_ep0,

  input  logic        grant_general,
  input  logic        grant_ep0,
  input  logic        slots_full,
  input  logic        flush_taken,

  output logic        active,
  output logic        up,
  output logic        hold,
  output logic        restart,
  output logic        take_counts,
  output logic        replay_expired,
  output logic        nak_taken,
  output logic        timer_running,
  output logic [7:0]  rx_expected,
  output logic [7:0]  granted_general,
  output logic [7:0]  granted_ep0,
  output logic        credit_general_ok,
  output logic        credit_ep0_ok,
  output logic        resync_owed,
  output logic        resync_ack_owed,
  output logic        nak_owed,
  output logic        counts_owed,
  output logic        flush_owed,
  output logic        duplicate_dropped
);

  typedef enum logic [1:0] {
    TIMER_OFF,
    TIMER_RESYNC,
    TIMER_REPLAY,
    TIMER_KEEPALIVE
  } timer_mode_t;

  logic        active_q;
  logic        relock;
  logic        resync_received;
  logic        resync_ack_received;
  logic        quiet;

  logic [7:0]  peer_general;
  logic [7:0]  peer_ep0;
  logic [7:0]  used_general;
  logic [7:0]  used_ep0;
  logic        ack_owed;
  logic        credit_owed;

  timer_mode_t timer_mode;
  timer_mode_t timer_mode_q;
  logic [15:0] timer;
  logic        timer_fire;
  logic        timer_clear;
  logic        nak_sent;

  // restart sources
  assign active              = link_up & enable;
  assign relock              = active & ~active_q;
  assign resync_received     = apply_valid & (apply_type == FRAME_RESYNC);
  assign resync_ack_received = apply_valid & (apply_type == FRAME_RESYNC_ACK);
  assign restart             = relock | resync_received;

  // counts carried by DATA and CONTROL frames once up
  assign take_counts = apply_valid & up & ((apply_type == FRAME_DATA) | (apply_type == FRAME_CONTROL));

  assign credit_general_ok = (peer_general != used_general);
  assign credit_ep0_ok     = (peer_ep0 != used_ep0);
  assign counts_owed       = ack_owed | credit_owed;

  // timer
  always_comb begin
    if (!active) begin
      timer_mode = TIMER_OFF;
    end else if (!up) begin
      timer_mode = TIMER_RESYNC;
    end else if (unacknowledged) begin
      timer_mode = TIMER_REPLAY;
    end else if (!slots_full) begin
      timer_mode = TIMER_KEEPALIVE;
    end else begin
      timer_mode = TIMER_OFF;
    end
  end

  // Every DATA frame sent and every acknowledgment that moves restarts the
  // timer, so a replay never repeats a frame younger than the timeout. An
  // acknowledgment in the cycle of an expiry wins and no replay starts.
  assign timer_running = (timer_mode != TIMER_OFF);
  assign timer_fire    = timer_running & (timer_mode == timer_mode_q) & (timer == replay_timeout) & ~ack_progress & ~sent_data;
  assign timer_clear   = ~timer_running | (timer_mode != timer_mode_q) | ack_progress | sent_data | timer_fire | restart;

  assign replay_expired = timer_fire & (timer_mode == TIMER_REPLAY);
  assign nak_taken      = take_counts & apply_nak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer        <= '0;
      timer_mode_q <= TIMER_OFF;
    end else begin
      timer_mode_q <= timer_mode;
      if (timer_clear) begin
        timer <= '0;
      end else begin
        timer <= timer + 16'd1;
      end
    end
  end

  // protocol state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q          <= 1'b1;
      up                <= 1'b0;
      quiet             <= 1'b0;
      hold              <= 1'b1;
      rx_expected       <= '0;
      granted_general   <= 8'd3;
      granted_ep0       <= 8'd1;
      peer_general      <= 8'd3;
      peer_ep0          <= 8'd1;
      used_general      <= '0;
      used_ep0          <= '0;
      ack_owed          <= 1'b0;
      credit_owed       <= 1'b0;
      nak_owed          <= 1'b0;
      nak_sent          <= 1'b0;
      resync_owed       <= 1'b0;
      resync_ack_owed   <= 1'b0;
      flush_owed        <= 1'b1;
      duplicate_dropped <= 1'b0;
    end else begin
      active_q          <= active;
      duplicate_dropped <= take_counts & apply_behind;

      // flags that a sent frame clears, unless set again in the same cycle
      if (sent_data || sent_control) begin
        ack_owed    <= 1'b0;
        credit_owed <= 1'b0;
      end
      if (sent_control && nak_owed) begin
        nak_owed <= 1'b0;
        nak_sent <= 1'b1;
      end
      if (sent_resync) begin
        resync_owed <= 1'b0;
      end
      if (sent_resync_ack) begin
        resync_ack_owed <= 1'b0;
      end
      if (flush_taken) begin
        flush_owed <= 1'b0;
      end

      // timer
      if (timer_fire && timer_mode == TIMER_RESYNC) begin
        quiet       <= 1'b1;
        resync_owed <= 1'b1;
      end
      if (timer_fire && timer_mode == TIMER_KEEPALIVE) begin
        credit_owed <= 1'b1;
      end

      // our slots returned by the host
      if (grant_general) begin
        granted_general <= granted_general + 8'd1;
      end
      if (grant_ep0) begin
        granted_ep0 <= granted_ep0 + 8'd1;
      end
      if (grant_general || grant_ep0) begin
        credit_owed <= 1'b1;
      end

      // credits used by new DATA frames
      if (spend_general) begin
        used_general <= used_general + 8'd1;
      end
      if (spend_ep0) begin
        used_ep0 <= used_ep0 + 8'd1;
      end

      // received frames
      if (resync_ack_received && !up && quiet) begin
        up          <= 1'b1;
        credit_owed <= 1'b1;
      end
      if (take_counts) begin
        hold         <= 1'b0;
        peer_general <= apply_credit_general;
        peer_ep0     <= apply_credit_ep0;
      end
      if (take_counts && apply_accepted) begin
        rx_expected <= rx_expected + 8'd1;
        nak_owed    <= 1'b0;
        nak_sent    <= 1'b0;
      end
      if (take_counts && (apply_accepted || apply_behind)) begin
        ack_owed <= 1'b1;
      end
      if (take_counts && apply_ahead && !nak_sent) begin
        nak_owed <= 1'b1;
      end

      // restart, last so that it wins over everything above
      if (restart) begin
        hold            <= 1'b1;
        rx_expected     <= '0;
        granted_general <= 8'd3;
        granted_ep0     <= 8'd1;
        peer_general    <= 8'd3;
        peer_ep0        <= 8'd1;
        used_general    <= '0;
        used_ep0        <= '0;
        ack_owed        <= 1'b0;
        credit_owed     <= 1'b0;
        nak_owed        <= 1'b0;
        nak_sent        <= 1'b0;
        flush_owed      <= 1'b1;
      end
      if (resync_received) begin
        resync_ack_owed <= 1'b1;
      end
      if (relock) begin
        up              <= 1'b0;
        quiet           <= 1'b0;
        resync_owed     <= 1'b0;
        resync_ack_owed <= 1'b0;
      end
    end
  end

endmodule
