// Resynchronization state, counts, owed flags and the tunnel's one timer.
// A restart (reset, a rise of enable, a bus reset on our port or a received
// RESYNC) clears the counts and sets hold. Our granted counts start again
// from the slots that are free, the peer's come with its RESYNC or
// RESYNC_ACK, and a bus reset rides as a flag on our RESYNC. The timer
// serves, by state, as the quiet wait before the first RESYNC, the RESYNC
// repeat, the replay timeout or the probe of a peer that leaves us held with
// a DATA frame waiting, or without credit. A link loss keeps every count and
// stops nothing, and an up tunnel probes once the link is back. We also keep
// the proxy's credit mirror and the ingress drain.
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

  input  logic        nak_answer,
  input  logic        data_held,

  input  logic        grant_general,
  input  logic        grant_ep0,
  input  logic [1:0]  record_free_general,
  input  logic        record_free_ep0,
  input  logic        flush_taken,
  input  logic        credit_taken,
  input  logic        commit_general,
  input  logic        commit_ep0,
  input  logic        mark_seen,
  input  logic        bus_reset_seen,
  input  logic        proxy_reset,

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
  output logic        bus_reset_pending,
  output logic        nak_owed,
  output logic        counts_owed,
  output logic        flush_owed,
  output logic        flush_ready,
  output logic        credit_notice_valid,
  output logic        credit_notice_ep0,
  output logic        drain
);

  typedef enum logic [1:0] {
    TIMER_OFF,
    TIMER_RESYNC,
    TIMER_REPLAY,
    TIMER_PROBE
  } timer_mode_t;

  logic        enable_q;
  logic        link_up_q;
  logic        enable_rise;
  logic        resync_start;
  logic        resync_done;
  logic        link_return;
  logic        resync_received;
  logic        resync_ack_received;
  logic        quiet;

  logic [7:0]  peer_general;
  logic [7:0]  peer_ep0;
  logic [7:0]  used_general;
  logic [7:0]  used_ep0;
  logic        ack_owed;
  logic        credit_owed;
  logic        probe_owed;
  logic        nak_needed;

  logic [7:0]  told_general;
  logic [7:0]  told_ep0;
  logic [7:0]  queued_general;
  logic [7:0]  queued_ep0;
  logic [7:0]  queued_general_next;
  logic [7:0]  queued_ep0_next;
  logic        awaiting_mark;
  logic [7:0]  untold_ep0;
  logic [7:0]  unqueued_ep0;
  logic        starved;
  logic        probe_wanted;

  timer_mode_t timer_mode;
  timer_mode_t timer_mode_q;
  logic [15:0] timer;
  logic        timer_fire;
  logic        timer_clear;
  logic        nak_sent;

  // restart sources
  assign enable_rise         = enable & ~enable_q;
  assign resync_received     = apply_valid & (apply_type == FRAME_RESYNC);
  assign resync_ack_received = apply_valid & (apply_type == FRAME_RESYNC_ACK);
  assign resync_start        = enable_rise | bus_reset_seen;
  assign resync_done         = resync_ack_received & ~up & quiet;
  assign restart             = resync_start | resync_received;

  // An outage is only a run of lost frames to the protocol, so we go on
  // sending meanwhile. When the link comes back, an up tunnel sends a probe,
  // so that both ends relearn the acks and credits lost meanwhile within one
  // round trip.
  assign link_return = link_up & ~link_up_q & enable & up & ~restart;

  // counts carried by DATA and CONTROL frames once up
  assign take_counts = apply_valid & up & ((apply_type == FRAME_DATA) | (apply_type == FRAME_CONTROL));

  // A new frame waits for credit, so used never passes the peer's count.
  // The proxy queues a SETUP without credit, which can put queued and told
  // ahead of the peer's endpoint-0 count, and those two differences are
  // read as signed.
  assign untold_ep0   = peer_ep0 - told_ep0;
  assign unqueued_ep0 = peer_ep0 - queued_ep0;

  assign credit_general_ok = (peer_general != used_general);
  assign credit_ep0_ok     = (peer_ep0 != used_ep0);
  assign counts_owed       = ack_owed | credit_owed;
  assign nak_owed          = nak_needed | probe_owed;

  // Every credit the peer grants is passed on to the proxy, which spends it
  // when it accepts a packet.
  assign credit_notice_ep0   = (untold_ep0 != 8'd0) & ~untold_ep0[7];
  assign credit_notice_valid = credit_notice_ep0 | (peer_general != told_general);

  // A class is starved when every credit the peer granted is taken by a
  // packet. The proxy then refuses OUT and PING of that class, so no DATA
  // frame may show the need, and a lost CONTROL frame with new credit would
  // never be repeated. A frame that waits for credit starves its class too.
  assign starved = (queued_general == peer_general) | (unqueued_ep0 == 8'd0) | unqueued_ep0[7];

  assign queued_general_next = queued_general + 8'(commit_general);
  assign queued_ep0_next     = queued_ep0 + 8'(commit_ep0);

  // One FLUSH at a time: the next waits for the mark that answers the last,
  // so every packet before that mark belongs to a flushed proxy.
  assign flush_ready = flush_owed & ~awaiting_mark;
  assign drain       = flush_owed | awaiting_mark | restart | proxy_reset;

  // timer
  always_comb begin
    if (!enable) begin
      timer_mode = TIMER_OFF;
    end else if (!up) begin
      timer_mode = TIMER_RESYNC;
    end else if (unacknowledged) begin
      timer_mode = TIMER_REPLAY;
    end else if (probe_wanted) begin
      timer_mode = TIMER_PROBE;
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

  // The probe condition is registered to keep its compares off the replay
  // path. A probe one cycle late or early changes nothing for the peer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer        <= '0;
      timer_mode_q <= TIMER_OFF;
      probe_wanted <= 1'b0;
    end else begin
      probe_wanted <= data_held | starved;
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
      enable_q          <= 1'b1;
      link_up_q         <= 1'b1;
      up                <= 1'b0;
      quiet             <= 1'b0;
      hold              <= 1'b1;
      rx_expected       <= '0;
      granted_general   <= '0;
      granted_ep0       <= '0;
      peer_general      <= '0;
      peer_ep0          <= '0;
      used_general      <= '0;
      used_ep0          <= '0;
      ack_owed          <= 1'b0;
      credit_owed       <= 1'b0;
      nak_needed        <= 1'b0;
      nak_sent          <= 1'b0;
      probe_owed        <= 1'b0;
      resync_owed       <= 1'b0;
      resync_ack_owed   <= 1'b0;
      bus_reset_pending <= 1'b0;
      flush_owed        <= 1'b1;
      awaiting_mark     <= 1'b0;
      told_general      <= '0;
      told_ep0          <= '0;
      queued_general    <= '0;
      queued_ep0        <= '0;
    end else begin
      enable_q          <= enable;
      link_up_q         <= link_up;

      // flags that a sent frame clears, unless set again in the same cycle
      if (sent_data || sent_control) begin
        ack_owed    <= 1'b0;
        credit_owed <= 1'b0;
      end
      if (sent_control && nak_needed) begin
        nak_needed <= 1'b0;
        nak_sent   <= 1'b1;
      end
      if (sent_control) begin
        probe_owed <= 1'b0;
      end
      if (sent_resync) begin
        resync_owed <= 1'b0;
      end
      if (sent_resync_ack) begin
        resync_ack_owed <= 1'b0;
      end
      // notices and the ingress drain
      if (mark_seen) begin
        awaiting_mark <= 1'b0;
      end
      if (flush_taken) begin
        flush_owed    <= 1'b0;
        awaiting_mark <= 1'b1;
      end
      if (credit_taken && credit_notice_ep0) begin
        told_ep0 <= told_ep0 + 8'd1;
      end
      if (credit_taken && !credit_notice_ep0) begin
        told_general <= told_general + 8'd1;
      end
      queued_general <= queued_general_next;
      queued_ep0     <= queued_ep0_next;

      // timer
      if (timer_fire && timer_mode == TIMER_RESYNC) begin
        quiet       <= 1'b1;
        resync_owed <= 1'b1;
      end
      if (timer_fire && timer_mode == TIMER_PROBE) begin
        probe_owed <= 1'b1;
      end
      if (link_return) begin
        probe_owed <= 1'b1;
      end

      // our slots returned by the host
      granted_general <= granted_general + 8'(grant_general);
      granted_ep0     <= granted_ep0 + 8'(grant_ep0);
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
      if (resync_done) begin
        up                <= 1'b1;
        credit_owed       <= 1'b1;
        bus_reset_pending <= 1'b0;
        peer_general      <= apply_credit_general;
        peer_ep0          <= apply_credit_ep0;
      end
      if (take_counts) begin
        hold         <= 1'b0;
        peer_general <= apply_credit_general;
        peer_ep0     <= apply_credit_ep0;
      end
      if (take_counts && apply_accepted) begin
        rx_expected <= rx_expected + 8'd1;
        nak_needed  <= 1'b0;
        nak_sent    <= 1'b0;
      end
      if (take_counts && (apply_accepted || apply_behind)) begin
        ack_owed <= 1'b1;
      end
      if (take_counts && apply_ahead && !nak_sent) begin
        nak_needed <= 1'b1;
      end
      if (nak_answer) begin
        credit_owed <= 1'b1;
      end

      // The proxy lost its credits and packets. It gets back what the peer
      // granted beyond the packets already in our frame table.
      if (proxy_reset) begin
        flush_owed     <= 1'b1;
        awaiting_mark  <= 1'b0;
        told_general   <= queued_general_next;
        told_ep0       <= queued_ep0_next;
      end

      // restart, last so that it wins over everything above
      if (restart) begin
        hold            <= 1'b1;
        rx_expected     <= '0;
        granted_general <= 8'(record_free_general);
        granted_ep0     <= 8'(record_free_ep0);
        peer_general    <= resync_received ? apply_credit_general : 8'd0;
        peer_ep0        <= resync_received ? apply_credit_ep0 : 8'd0;
        used_general    <= '0;
        used_ep0        <= '0;
        ack_owed        <= 1'b0;
        credit_owed     <= 1'b0;
        nak_needed      <= 1'b0;
        nak_sent        <= 1'b0;
        probe_owed      <= 1'b0;
        flush_owed      <= 1'b1;
        told_general    <= '0;
        told_ep0        <= '0;
        queued_general  <= '0;
        queued_ep0      <= '0;
      end
      if (resync_received) begin
        resync_ack_owed <= 1'b1;
        credit_owed     <= 1'b1;
      end
      if (resync_start) begin
        up              <= 1'b0;
        quiet           <= 1'b0;
        resync_owed     <= 1'b0;
        resync_ack_owed <= 1'b0;
      end
      if (bus_reset_seen) begin
        bus_reset_pending <= 1'b1;
      end
    end
  end

endmodule
