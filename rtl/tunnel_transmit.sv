// Frame table, go-back-N pointers, frame choice and sending. The table keeps
// up to four DATA frames by sequence number (index = seq mod 4), and the ring
// holds only their payload: header words are built from the table when the
// frame is sent, with the current ack and credit counts in H1. Once
// tx_request is raised the chosen frame is held until tx_grant, and the
// payload is read from the ring three cycles ahead of tx_data. The latest
// SETUP to each device is kept here too, for the receive side's check of
// stale answers.
module tunnel_transmit
  import istres_pkg::*;
#(
  parameter int TUNNEL      = 0,
  parameter int EP_CONTEXTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        commit,
  input  logic [8:0]  commit_start,
  input  logic [31:0] commit_trailer,
  output logic        table_full,

  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  output logic        write_taken,

  output logic        retx_enable,
  output logic        retx_write,
  output logic [8:0]  retx_addr,
  output logic [31:0] retx_wdata,
  input  logic [31:0] retx_rdata,

  output logic        tx_request,
  output logic [7:0]  tx_length,
  input  logic        tx_grant,
  output logic        tx_valid,
  output logic [31:0] tx_data,
  output logic        tx_last,

  input  logic        enable,
  input  logic [3:0]  far_hop,
  input  logic        up,
  input  logic        hold,
  input  logic        restart,
  input  logic        take_counts,
  input  logic        replay_expired,
  input  logic        nak_taken,
  input  logic [7:0]  apply_ack,
  input  logic [7:0]  rx_expected,
  input  logic [7:0]  granted_general,
  input  logic [7:0]  granted_ep0,
  input  logic        credit_general_ok,
  input  logic        credit_ep0_ok,
  input  logic        resync_owed,
  input  logic        resync_ack_owed,
  input  logic        bus_reset_pending,
  input  logic        nak_owed,
  input  logic        counts_owed,

  input  logic        proxy_reset,

  input  logic [6:0]  in_address,
  input  logic [3:0]  in_endpoint,
  input  logic [7:0]  in_built,
  output logic        built_stale,
  output logic        setup_renewed,

  output logic        ack_progress,
  output logic        unacknowledged,
  output logic        data_held,
  output logic        nak_answer,
  output logic        sent_resync,
  output logic        sent_resync_ack,
  output logic        sent_control,
  output logic        sent_data,
  output logic        spend_general,
  output logic        spend_ep0,

  output logic        ack_notice_valid,
  output logic [4:0]  ack_notice_context,
  input  logic        ack_notice_taken,

  output logic        transmit_busy,
  output logic        replay_started
);

  localparam logic [1:0] TUNNEL_FIELD = 2'(TUNNEL);

  typedef enum logic [1:0] {
    SEND_DATA,
    SEND_CONTROL,
    SEND_RESYNC,
    SEND_RESYNC_ACK
  } frame_kind_t;

  // frame table
  logic [8:0]  entry_start    [4];
  logic [4:0]  entry_context  [4];
  logic [6:0]  entry_address  [4];
  logic [3:0]  entry_endpoint [4];
  logic        entry_toggle   [4];
  logic        entry_setup    [4];
  logic [9:0]  entry_count    [4];
  logic [3:0]  entry_silent;

  logic [7:0]  notice_seq;
  logic [7:0]  acked_seq;
  logic [7:0]  send_seq;
  logic [7:0]  sent_high;
  logic [7:0]  next_seq;
  logic        ack_pending;
  logic        ack_skip;

  logic [9:0]  commit_count;
  logic        commit_setup;

  // frame choice
  logic [1:0]  head_index;
  logic        head_class;
  logic        head_new;
  logic        head_credit;
  logic        data_ready;
  logic        head_exists;
  frame_kind_t head_kind;

  logic        frozen_stale;
  frame_kind_t frozen_kind;
  logic [7:0]  frozen_seq;
  logic [1:0]  frozen_index;
  logic        frozen_class;

  // sending
  logic        grant;
  frame_kind_t grant_kind;
  logic        grant_data;
  logic        grant_nak;
  logic        grant_class;
  logic [7:0]  grant_length;
  logic [31:0] grant_header;
  logic [31:0] grant_transaction;

  logic        tx_active;
  logic [7:0]  load_index;
  logic [7:0]  last_index;
  logic [7:0]  header_seq;
  logic [31:0] header_transaction;
  logic [7:0]  read_left;
  logic [8:0]  read_address;
  logic        read_now;
  logic        last_load;

  // pointer updates
  logic [7:0]  new_acked;
  logic [7:0]  send_plus_one;
  logic [2:0]  ack_distance;
  logic        stay_lags;
  logic        step_lags;
  logic        send_step;
  logic [7:0]  send_next;
  logic        frames_out;
  logic        go_back;
  logic        replaying;
  logic [7:0]  replay_end;
  logic [7:0]  replay_left;

  // table commit
  // The length in words is not kept, since the byte count gives it.
  function automatic logic [7:0] payload_words(logic [9:0] count);
    return count[9:2] + 8'(count[1:0] != 2'd0);
  endfunction

  assign commit_count   = commit_trailer[TRAILER_COUNT_LSB +: 10];
  assign table_full     = (next_seq[2] != notice_seq[2]) & (next_seq[1:0] == notice_seq[1:0]);

  assign commit_setup   = commit & (commit_trailer[TRAILER_KIND_LSB +: 2] == KIND_SETUP);

  always_ff @(posedge clk) begin
    if (commit) begin
      entry_start[next_seq[1:0]]    <= commit_start;
      entry_context[next_seq[1:0]]  <= commit_trailer[TRAILER_CONTEXT_LSB +: 5];
      entry_address[next_seq[1:0]]  <= commit_trailer[TRAILER_ADDR_LSB +: 7];
      entry_endpoint[next_seq[1:0]] <= commit_trailer[TRAILER_ENDPOINT_LSB +: 4];
      entry_toggle[next_seq[1:0]]   <= commit_trailer[TRAILER_TOGGLE_BIT];
      entry_setup[next_seq[1:0]]    <= commit_setup;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      entry_count[next_seq[1:0]] <= commit_count;
    end
  end

  // Frames committed before a proxy reset get no OUT_ACK, because the
  // proxy that queued them is gone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_silent <= '0;
    end else if (proxy_reset) begin
      entry_silent <= '1;
    end else if (commit) begin
      entry_silent[next_seq[1:0]] <= 1'b0;
    end
  end

  // acknowledgments and go-back-N
  assign new_acked     = take_counts ? apply_ack : acked_seq;
  assign ack_progress  = take_counts & (apply_ack != acked_seq);
  // One condition starts a replay, moves the send pointer and counts it: a
  // timer expiry or a NAK, with frames unacknowledged at the new ack. A NAK
  // that finds none is a probe, which nak_answer answers; it moves nothing,
  // so a new frame granted in its cycle is sent once. After a replay starts,
  // NAKs are ignored until every frame that was out at that time is
  // acknowledged. A NAK meanwhile was made before the peer saw the replayed
  // frames, and honouring it would send them twice at once.
  assign replay_left = replay_end - acked_seq;
  assign frames_out  = (new_acked != sent_high);
  assign go_back     = (replay_expired | (nak_taken & ~replaying)) & frames_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replaying  <= 1'b0;
      replay_end <= '0;
    end else if (restart) begin
      replaying <= 1'b0;
    end else if (go_back) begin
      replaying  <= 1'b1;
      replay_end <= sent_high;
    end else if (replay_left[7] || replay_left == 8'd0) begin
      replaying <= 1'b0;
    end
  end

  // Both outcomes of a grant are prepared, so the grant only picks one.
  assign send_plus_one = send_seq + 8'd1;
  assign ack_distance  = new_acked[2:0] - acked_seq[2:0];
  assign stay_lags     = (send_seq[2:0] - acked_seq[2:0]) < ack_distance;
  assign step_lags     = (send_plus_one[2:0] - acked_seq[2:0]) < ack_distance;
  assign send_step     = grant_data;

  always_comb begin
    if (go_back) begin
      send_next = new_acked;
    end else if (send_step) begin
      send_next = step_lags ? new_acked : send_plus_one;
    end else begin
      send_next = stay_lags ? new_acked : send_seq;
    end
  end

  assign unacknowledged     = (acked_seq != sent_high);
  assign nak_answer         = nak_taken & ~frames_out;
  assign ack_pending        = (notice_seq != acked_seq);
  assign ack_skip           = ack_pending & entry_silent[notice_seq[1:0]];
  assign ack_notice_valid   = ack_pending & ~entry_silent[notice_seq[1:0]];
  assign ack_notice_context = entry_context[notice_seq[1:0]];

  // stale answers
  // An IN answer whose H3 is not beyond the latest SETUP to its endpoint was
  // built before the peer took that SETUP. Each control endpoint in use keeps
  // an entry of its own, found by address and endpoint. A control endpoint in
  // use holds two of the proxy's contexts (its SETUP's OUT context and the IN
  // context that the SETUP allocates), so half as many entries as contexts
  // cover a proxy between resets. Entries that an answer has passed can never
  // match again, since the peer builds frames in order, and they are always
  // the oldest, so they need no retire and are replaced first. The oldest
  // entry is retired once next_seq is 128 past it, before a wrap could make it
  // match a newer frame.
  localparam int SETUP_ENTRIES = (EP_CONTEXTS + 1) / 2;
  localparam int SETUP_PAIRS   = SETUP_ENTRIES * (SETUP_ENTRIES - 1) / 2;

  logic [SETUP_ENTRIES-1:0] setup_valid;
  logic [6:0]               setup_address  [SETUP_ENTRIES];
  logic [3:0]               setup_endpoint [SETUP_ENTRIES];
  logic [7:0]               setup_seq      [SETUP_ENTRIES];
  logic [SETUP_PAIRS-1:0]   setup_order;
  logic [SETUP_ENTRIES-1:0] setup_hit;
  logic [SETUP_ENTRIES-1:0] setup_found;
  logic [SETUP_ENTRIES-1:0] setup_oldest;
  logic [SETUP_ENTRIES-1:0] setup_free;
  logic [SETUP_ENTRIES-1:0] setup_write;
  logic                     setup_aged;
  logic [6:0]               oldest_seq;
  logic [7:0]               found_seq;
  logic [7:0]               found_ahead;
  logic [6:0]               commit_address;
  logic [3:0]               commit_endpoint;

  assign commit_address  = commit_trailer[TRAILER_ADDR_LSB +: 7];
  assign commit_endpoint = commit_trailer[TRAILER_ENDPOINT_LSB +: 4];

  // setup_order holds one bit for each pair of entries (0-1, 0-2, ..., 1-2,
  // ...), set while the lower entry was written first.
  function automatic int pair(int first, int second);
    return first * (2 * SETUP_ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  always_comb begin
    found_seq  = '0;
    oldest_seq = '0;
    for (int index = 0; index < SETUP_ENTRIES; index++) begin
      setup_hit[index]    = setup_valid[index] && setup_address[index] == commit_address &&
                            setup_endpoint[index] == commit_endpoint;
      setup_found[index]  = setup_valid[index] && setup_address[index] == in_address &&
                            setup_endpoint[index] == in_endpoint;
      setup_oldest[index] = setup_valid[index];
      for (int other = 0; other < SETUP_ENTRIES; other++) begin
        if (other < index && setup_valid[other] && setup_order[pair(other, index)]) begin
          setup_oldest[index] = 1'b0;
        end
        if (other > index && setup_valid[other] && !setup_order[pair(index, other)]) begin
          setup_oldest[index] = 1'b0;
        end
      end
      if (setup_found[index]) begin
        found_seq = found_seq | setup_seq[index];
      end
      if (setup_oldest[index]) begin
        oldest_seq = oldest_seq | setup_seq[index][6:0];
      end
    end
  end

  assign setup_aged = (oldest_seq == next_seq[6:0]);

  // A new SETUP takes the entry of its endpoint, else a free one, else the
  // oldest.
  always_comb begin
    setup_free = '0;
    for (int index = SETUP_ENTRIES - 1; index >= 0; index--) begin
      if (!setup_valid[index]) begin
        setup_free = SETUP_ENTRIES'(1) << index;
      end
    end
    if (setup_hit != '0) begin
      setup_write = setup_hit;
    end else if (setup_free != '0) begin
      setup_write = setup_free;
    end else begin
      setup_write = setup_oldest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_valid <= '0;
      setup_order <= '0;
    end else if (restart) begin
      setup_valid <= '0;
    end else begin
      setup_valid <= (setup_valid & ~(setup_aged ? setup_oldest : '0)) |
                     (commit_setup ? setup_write : '0);
      if (commit_setup) begin
        for (int first = 0; first < SETUP_ENTRIES - 1; first++) begin
          for (int second = first + 1; second < SETUP_ENTRIES; second++) begin
            if (setup_write[first]) begin
              setup_order[pair(first, second)] <= 1'b0;
            end else if (setup_write[second]) begin
              setup_order[pair(first, second)] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SETUP_ENTRIES; index++) begin
      if (commit_setup && setup_write[index]) begin
        setup_address[index]  <= commit_address;
        setup_endpoint[index] <= commit_endpoint;
        setup_seq[index]      <= next_seq;
      end
    end
  end

  assign found_ahead   = found_seq - in_built;
  assign built_stale   = (setup_found != '0) & ~found_ahead[7];
  assign setup_renewed = commit_setup & (commit_address == in_address) & (commit_endpoint == in_endpoint);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_seq     <= '0;
      acked_seq      <= '0;
      send_seq       <= '0;
      sent_high      <= '0;
      next_seq       <= '0;
      replay_started <= 1'b0;
    end else if (restart) begin
      notice_seq     <= '0;
      acked_seq      <= '0;
      send_seq       <= '0;
      sent_high      <= '0;
      next_seq       <= '0;
      replay_started <= 1'b0;
    end else begin
      acked_seq      <= new_acked;
      send_seq       <= send_next;
      replay_started <= go_back;
      if (ack_notice_taken || ack_skip) begin
        notice_seq <= notice_seq + 8'd1;
      end
      if (grant_data && head_new) begin
        sent_high <= sent_high + 8'd1;
      end
      if (commit) begin
        next_seq <= next_seq + 8'd1;
      end
    end
  end

  // frame choice
  assign head_index  = send_seq[1:0];
  assign head_class  = (entry_endpoint[head_index] == 4'd0);
  assign head_new    = (send_seq == sent_high);
  assign head_credit = head_class ? credit_ep0_ok : credit_general_ok;
  assign data_ready  = up & ~hold & (send_seq != next_seq) & (~head_new | head_credit);
  assign data_held   = up & hold & (send_seq != next_seq);

  always_comb begin
    head_exists = enable;
    head_kind   = SEND_CONTROL;
    if (resync_owed) begin
      head_kind = SEND_RESYNC;
    end else if (resync_ack_owed) begin
      head_kind = SEND_RESYNC_ACK;
    end else if (up && nak_owed) begin
      head_kind = SEND_CONTROL;
    end else if (data_ready) begin
      head_kind = SEND_DATA;
    end else if (!(up && counts_owed)) begin
      head_exists = 1'b0;
    end
  end

  // The frame is fixed when tx_request rises. A restart before the grant
  // takes effect makes it stale, and a stale frame goes out as RESYNC_ACK,
  // which every peer state either expects or drops. tx_grant crosses from the
  // link region and is registered before it fans out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 1'b0;
    end else begin
      grant <= tx_grant & tx_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_request   <= 1'b0;
      tx_length    <= '0;
      frozen_kind  <= SEND_CONTROL;
      frozen_seq   <= '0;
      frozen_stale <= 1'b0;
    end else if (tx_request) begin
      frozen_stale <= frozen_stale | restart;
      if (tx_grant) begin
        tx_request <= 1'b0;
      end
    end else if (!tx_active && !grant && head_exists) begin
      tx_request   <= 1'b1;
      frozen_kind  <= head_kind;
      frozen_seq   <= send_seq;
      frozen_stale <= restart;
      if (head_kind == SEND_DATA) begin
        tx_length <= 8'(HEADER_WORDS) + payload_words(entry_count[head_index]);
      end else begin
        tx_length <= 8'(HEADER_WORDS);
      end
    end
  end

  assign frozen_index = frozen_seq[1:0];
  assign frozen_class = (entry_endpoint[frozen_index] == 4'd0);

  // A DATA frame whose place the send pointer has left (an ack freed it or a
  // replay went back past it) goes out as CONTROL, so DATA frames always leave
  // in sequence order.
  always_comb begin
    grant_kind = frozen_kind;
    if (frozen_stale || restart) begin
      grant_kind = SEND_RESYNC_ACK;
    end else if (frozen_kind == SEND_DATA && frozen_seq != send_seq) begin
      grant_kind = SEND_CONTROL;
    end
  end

  assign grant_data      = grant & (grant_kind == SEND_DATA);
  assign sent_data       = grant_data;
  assign sent_control    = grant & (grant_kind == SEND_CONTROL);
  assign sent_resync     = grant & (grant_kind == SEND_RESYNC);
  assign sent_resync_ack = grant & (grant_kind == SEND_RESYNC_ACK);
  assign spend_general   = grant_data & head_new & ~frozen_class;
  assign spend_ep0       = grant_data & head_new & frozen_class;

  // H0 of the granted frame
  always_comb begin
    grant_nak    = 1'b0;
    grant_class  = 1'b0;
    grant_length = '0;
    unique case (grant_kind)
      SEND_DATA: begin
        grant_class  = frozen_class;
        grant_length = payload_words(entry_count[frozen_index]);
      end
      SEND_CONTROL: begin
        grant_nak = nak_owed;
      end
      SEND_RESYNC, SEND_RESYNC_ACK: begin
      end
    endcase
  end

  always_comb begin
    grant_header = '0;
    grant_header[H0_HOP_LSB +: 4]      = far_hop;
    grant_header[H0_BUS_RESET_BIT]     = (grant_kind == SEND_RESYNC) & bus_reset_pending;
    grant_header[H0_TUNNEL_LSB +: 2]   = TUNNEL_FIELD;
    grant_header[H0_NAK_BIT]           = grant_nak;
    grant_header[H0_CLASS_BIT]         = grant_class;
    grant_header[H0_LENGTH_LSB +: 8]   = grant_length;
    unique case (grant_kind)
      SEND_DATA:       grant_header[H0_TYPE_LSB +: 4] = FRAME_DATA;
      SEND_CONTROL:    grant_header[H0_TYPE_LSB +: 4] = FRAME_CONTROL;
      SEND_RESYNC:     grant_header[H0_TYPE_LSB +: 4] = FRAME_RESYNC;
      SEND_RESYNC_ACK: grant_header[H0_TYPE_LSB +: 4] = FRAME_RESYNC_ACK;
    endcase
  end

  // word stream: H0 two cycles after tx_grant, then one word per cycle
  assign last_load = (load_index == last_index);
  assign read_now  = tx_active & (read_left != 8'd0) & (load_index[7:1] != 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_active  <= 1'b0;
      tx_valid   <= 1'b0;
      tx_last    <= 1'b0;
      tx_data    <= '0;
      load_index <= '0;
      last_index <= '0;
    end else begin
      if (grant) begin
        tx_active  <= 1'b1;
        tx_valid   <= 1'b1;
        tx_last    <= 1'b0;
        tx_data    <= grant_header;
        load_index <= 8'd1;
        last_index <= 8'(HEADER_WORDS - 1) + grant_length;
      end else if (tx_active) begin
        tx_valid   <= 1'b1;
        tx_last    <= last_load;
        tx_active  <= ~last_load;
        load_index <= load_index + 8'd1;
        unique case (load_index)
          8'd1:       tx_data <= {header_seq, rx_expected, granted_general, granted_ep0};
          8'd2:       tx_data <= header_transaction;
          8'd3, 8'd4: tx_data <= '0;
          default:    tx_data <= retx_rdata;
        endcase
      end else begin
        tx_valid <= 1'b0;
        tx_last  <= 1'b0;
      end
    end
  end

  // H1 sequence and H2 of the frame being sent
  always_comb begin
    grant_transaction = '0;
    grant_transaction[H2_ADDR_LSB +: 7]     = entry_address[frozen_index];
    grant_transaction[H2_ENDPOINT_LSB +: 4] = entry_endpoint[frozen_index];
    grant_transaction[H2_TOGGLE_BIT]        = entry_toggle[frozen_index];
    grant_transaction[H2_KIND_LSB +: 2]     = entry_setup[frozen_index] ? KIND_SETUP : KIND_OUT;
    grant_transaction[H2_COUNT_LSB +: 10]   = entry_count[frozen_index];
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      header_seq         <= grant_data ? frozen_seq : 8'd0;
      header_transaction <= grant_data ? grant_transaction : 32'd0;
    end
  end

  // retransmit ring port: payload reads first, ingress writes in free cycles
  assign write_taken = write_valid & ~read_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_left    <= '0;
      read_address <= '0;
      retx_enable  <= 1'b0;
      retx_write   <= 1'b0;
      retx_addr    <= '0;
    end else begin
      if (grant) begin
        read_left    <= grant_length;
        read_address <= entry_start[frozen_index];
      end else if (read_now) begin
        read_left    <= read_left - 8'd1;
        read_address <= read_address + 9'd1;
      end
      retx_enable <= read_now | write_valid;
      retx_write  <= write_taken;
      retx_addr   <= read_now ? read_address : write_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_taken) begin
      retx_wdata <= write_data;
    end
  end

  assign transmit_busy = tx_request | tx_active | head_exists | ack_pending;

endmodule
