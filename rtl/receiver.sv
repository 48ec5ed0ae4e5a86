// Aligned frame words cross from link_rx_clk in the receive FIFO,
// and the core side checks each frame's CRC and routes it by its hop field.
// Frames for this zone go to the tunnel bus through a fixed delay, so that
// rx_wake leads the first word by four cycles. Frames for other zones leave
// cut-through on the through bus with the hop decremented and the CRC word
// corrected. A frame that the through path holds up too long, or whose words
// stop coming, is cut short, so the through bus always sees its end. On the
// link side the FIFO's write side sits behind its own clock gate, which opens
// only for words that pass the idle filter.
module receiver
  import istres_pkg::*;
(
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        core_raw_rst_n,
  input  logic        link_rx_raw_rst_n,
  input  logic        link_rx_clk,
  input  logic        link_rx_rst_n,
  input  logic        scan_en,

  input  logic [31:0] pcs_rx_data,
  input  logic [3:0]  pcs_rx_ctrl,
  input  logic        pcs_rx_valid,
  input  logic        pcs_rx_locked,

  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic        rx_first,
  output logic [1:0]  rx_tunnel,
  output logic        rx_end,
  output logic        rx_crc_ok,

  output logic        thru_valid,
  output logic [31:0] thru_data,
  output logic        thru_last,
  input  logic        thru_ready,

  output logic        link_up,
  output logic [3:0]  rx_wake,
  output logic        thru_wake,
  output logic        link_wake,
  output logic        busy,

  output logic        crc_error,
  output logic        thru_truncated,
  output logic        frame_received
);

  // Stages from the frame check to the tunnel bus. With the wake taken from
  // the word entering the check stage, four stages give a lead of four cycles.
  localparam int DELAY = 4;

  localparam int QUEUE = 4;

  // A through word that waits for queue space is given up once the receive
  // FIFO level seen here reaches this. The true level is then at most six
  // words higher (four cycles of pointer synchronizer, the level register and
  // one more write), so the 32 entries never overflow.
  localparam logic [5:0] STALL_LIMIT = 6'd24;

  // An open frame whose words stop for this many core cycles is ended. A
  // healthy frame pauses only for PCS skip cycles and for the idle words of a
  // through frame whose source had thru_in_valid low, which the interface
  // limits to 32 cycles per hop.
  localparam logic [7:0] GAP_LIMIT = 8'd192;

  // Once the lock or the crossing reset shows the source has stopped, a few
  // cycles are enough for the words already written to come out.
  localparam logic [7:0] STOP_LIMIT = 8'd8;

  logic        entry_valid;
  logic [33:0] entry;
  logic        write_clear;
  logic        clk_rx_write;

  logic        fifo_valid;
  logic [33:0] fifo_data;
  logic        fifo_pop;
  logic [5:0]  fifo_level;
  logic        level_high;

  logic        check_valid;
  logic        check_start;
  logic        check_error;
  logic [31:0] check_word;
  logic        check_valid_next;
  logic        next_start;
  logic [3:0]  next_hop;
  logic [1:0]  next_tunnel;
  logic        consume;

  logic        frame_open;
  logic        frame_through;
  logic        frame_drop;
  logic [1:0]  frame_tunnel;
  logic [7:0]  remaining;
  logic        frame_open_next;
  logic        frame_through_next;
  logic        frame_drop_next;
  logic [1:0]  frame_tunnel_next;
  logic [7:0]  remaining_next;

  logic [31:0] check_crc;
  logic [31:0] check_crc_next;
  logic [31:0] delta_crc;
  logic [31:0] delta_crc_next;
  logic        crc_step;

  logic [7:0]  header_length;
  logic [3:0]  header_hop;
  logic [1:0]  header_tunnel;
  logic        length_bad;
  logic [31:0] forwarded_header;
  logic        at_crc_word;
  logic        crc_match;

  logic        new_frame;
  logic        cut;
  logic        stop_cut;
  logic        frame_cut;
  logic        crossing_in_reset;
  logic        source_stopped;
  logic        source_stopped_next;
  logic [7:0]  gap_count;
  logic        gap_over;
  logic        in_frame;
  logic        tunnel_frame;
  logic        through_frame;

  logic        emit_word;
  logic        emit_end;
  logic [1:0]  emit_tunnel;
  logic        through_start;
  logic        through_word;
  logic        through_wait;
  logic        give_up;
  logic        push_word;
  logic        push_crc;
  logic        push_cut;
  logic        push;
  logic [31:0] push_data;

  logic [DELAY:1]       line_valid;
  logic [DELAY:1]       line_end;
  logic [DELAY:1]       line_first;
  logic [DELAY:1]       line_ok;
  logic [DELAY:1][1:0]  line_tunnel;
  logic [DELAY:1][31:0] line_data;

  logic [QUEUE-1:0][32:0] queue_entry;
  logic [2:0]             queue_count;
  logic [2:0]             queue_count_next;
  logic                   queue_pop;

  logic [3:0]  rx_wake_next;
  logic        thru_wake_next;
  logic        next_tunnel_start;
  logic        next_through_start;

  // link side
  pcs_aligner u_aligner (
    .link_rx_clk   (link_rx_clk),
    .link_rx_rst_n (link_rx_rst_n),
    .pcs_rx_data   (pcs_rx_data),
    .pcs_rx_ctrl   (pcs_rx_ctrl),
    .pcs_rx_valid  (pcs_rx_valid),
    .pcs_rx_locked (pcs_rx_locked),
    .entry_valid   (entry_valid),
    .entry         (entry)
  );

  // write side gate
  // Idle words never reach the FIFO, so in idle this gate stays shut. It opens
  // for every entry, the lock-loss error entry included, and in every cycle in
  // which the reset handshake clears the write pointer, so the handshake keeps
  // the timing it has on a free clock.
  clock_gate u_cg_receiver (
    .clk         (link_rx_clk),
    .enable      (entry_valid | write_clear),
    .test_enable (scan_en),
    .gated_clk   (clk_rx_write)
  );

  // A link_rx reset empties the FIFO and shows here as crossing_in_reset.
  // The frame state is kept, so that an open frame can still be ended.
  receive_fifo #(
    .ROW_GATES (1'b1)
  ) u_receive_fifo (
    .test_enable   (scan_en),
    .wr_clk        (clk_rx_write),
    .wr_sync_clk   (link_rx_clk),
    .wr_rst_n      (link_rx_rst_n),
    .wr_peer_rst_n (core_raw_rst_n),
    .wr_valid      (entry_valid),
    .wr_data       (entry),
    .wr_clear      (write_clear),
    .rd_clk        (clk),
    .rd_sync_clk   (clk_free),
    .rd_rst_n      (rst_n),
    .rd_peer_rst_n (link_rx_raw_rst_n),
    .rd_peer_reset (crossing_in_reset),
    .rd_valid      (fifo_valid),
    .rd_data       (fifo_data),
    .rd_ready      (fifo_pop),
    .rd_level      (fifo_level),
    .rd_wake       (link_wake)
  );

  cdc_sync u_link_up_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (pcs_rx_locked),
    .q     (link_up)
  );

  // check stage
  assign fifo_pop         = fifo_valid && (!check_valid || consume);
  assign check_valid_next = fifo_pop || (check_valid && !consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      level_high  <= 1'b0;
    end else begin
      check_valid <= check_valid_next;
      level_high  <= (fifo_level >= STALL_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      {check_start, check_error, check_word} <= fifo_data;
    end
  end

  // header fields
  assign header_length    = check_word[H0_LENGTH_LSB +: 8];
  assign header_hop       = check_word[H0_HOP_LSB +: 4];
  assign header_tunnel    = check_word[H0_TUNNEL_LSB +: 2];
  assign length_bad       = (header_length > 8'(MAX_PAYLOAD_WORDS));
  assign forwarded_header = {check_word[31:28], header_hop - 4'd1, check_word[23:0]};
  assign at_crc_word      = (remaining == 8'd0);
  assign crc_match        = (check_word == ~check_crc);

  // what the word in the check stage is
  assign new_frame     = check_valid && check_start && !frame_open;
  assign cut           = check_valid && frame_open && (check_start || check_error);
  assign stop_cut      = !check_valid && frame_open && gap_over;
  assign frame_cut     = cut || stop_cut;
  assign in_frame      = check_valid && frame_open && !check_start && !check_error;
  assign tunnel_frame  = in_frame && !frame_through;
  assign through_frame = in_frame && frame_through && !frame_drop;

  // tunnel bus
  assign emit_word   = (new_frame && !length_bad && header_hop == 4'd0) || (tunnel_frame && !at_crc_word);
  assign emit_end    = (tunnel_frame && at_crc_word) || (frame_cut && !frame_through);
  assign emit_tunnel = new_frame ? header_tunnel : frame_tunnel;

  // through bus
  // One queue entry stays free for the last word, so a frame that has started
  // can always be closed, by its own CRC word or by a cut.
  assign through_start = new_frame && !length_bad && header_hop != 4'd0;
  assign through_word  = through_start || (through_frame && !at_crc_word);
  assign through_wait  = through_word && (queue_count > 3'(QUEUE - 2));
  assign give_up       = through_wait && level_high;
  assign push_word     = through_word && !through_wait;
  assign push_crc      = through_frame && at_crc_word;
  assign push_cut      = (give_up && !through_start) || (frame_cut && frame_through && !frame_drop);
  assign push          = push_word || push_crc || push_cut;

  // The corrected CRC is the received one XOR the difference that the new hop
  // field makes, carried through the rest of the frame. A cut frame ends with
  // the complement of the CRC of the words that went out.
  always_comb begin
    if (push_word) begin
      push_data = through_start ? forwarded_header : check_word;
    end else if (push_crc) begin
      push_data = check_word ^ delta_crc;
    end else begin
      push_data = check_crc ^ delta_crc;
    end
  end

  assign consume = check_valid && !(cut && check_start) && !(through_wait && !level_high);

  // frame state
  always_comb begin
    frame_open_next    = frame_open;
    frame_through_next = frame_through;
    frame_drop_next    = frame_drop;
    frame_tunnel_next  = frame_tunnel;
    remaining_next     = remaining;
    if (new_frame && !length_bad && consume) begin
      frame_open_next    = 1'b1;
      frame_through_next = (header_hop != 4'd0);
      frame_drop_next    = give_up;
      frame_tunnel_next  = header_tunnel;
      remaining_next     = 8'(HEADER_WORDS - 1) + header_length;
    end else if (frame_cut) begin
      frame_open_next = 1'b0;
    end else if (in_frame && consume) begin
      frame_open_next = !at_crc_word;
      frame_drop_next = frame_drop || give_up;
      remaining_next  = remaining - 8'd1;
    end
  end

  // source watch: words of an open frame that stop coming
  assign gap_over            = (gap_count == GAP_LIMIT) || (source_stopped && gap_count >= STOP_LIMIT);
  assign source_stopped_next = frame_open_next && (source_stopped || !link_up || crossing_in_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count      <= '0;
      source_stopped <= 1'b0;
    end else begin
      source_stopped <= source_stopped_next;
      if (frame_open_next && !check_valid_next) begin
        gap_count <= gap_count + 8'd1;
      end else begin
        gap_count <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      frame_through <= 1'b0;
      frame_drop    <= 1'b0;
      frame_tunnel  <= '0;
      remaining     <= '0;
    end else begin
      frame_open    <= frame_open_next;
      frame_through <= frame_through_next;
      frame_drop    <= frame_drop_next;
      frame_tunnel  <= frame_tunnel_next;
      remaining     <= remaining_next;
    end
  end

  // CRC of the incoming words, and the hop correction
  assign crc_step = consume && ((new_frame && !length_bad) || (in_frame && !at_crc_word));

  crc32_word u_check_crc (
    .crc_in  (new_frame ? 32'hFFFF_FFFF : check_crc),
    .data    (check_word),
    .crc_out (check_crc_next)
  );

  crc32_word u_delta_crc (
    .crc_in  (new_frame ? 32'd0 : delta_crc),
    .data    (new_frame ? check_word ^ forwarded_header : 32'd0),
    .crc_out (delta_crc_next)
  );

  always_ff @(posedge clk) begin
    if (crc_step) begin
      check_crc <= check_crc_next;
      delta_crc <= delta_crc_next;
    end
  end

  // delay line to the tunnel bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid  <= '0;
      line_end    <= '0;
      line_first  <= '0;
      line_ok     <= '0;
      line_tunnel <= '0;
    end else begin
      line_valid[1]  <= emit_word;
      line_end[1]    <= emit_end;
      line_first[1]  <= new_frame && emit_word;
      line_ok[1]     <= tunnel_frame && at_crc_word && crc_match;
      line_tunnel[1] <= emit_tunnel;
      for (int stage = 2; stage <= DELAY; stage++) begin
        line_valid[stage]  <= line_valid[stage-1];
        line_end[stage]    <= line_end[stage-1];
        line_first[stage]  <= line_first[stage-1];
        line_ok[stage]     <= line_ok[stage-1];
        line_tunnel[stage] <= line_tunnel[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_data[1] <= check_word;
    for (int stage = 2; stage <= DELAY; stage++) begin
      line_data[stage] <= line_data[stage-1];
    end
  end

  assign rx_valid  = line_valid[DELAY];
  assign rx_data   = line_data[DELAY];
  assign rx_first  = line_first[DELAY];
  assign rx_tunnel = line_tunnel[DELAY];
  assign rx_end    = line_end[DELAY];
  assign rx_crc_ok = line_ok[DELAY];

  // through queue, entry 0 drives the through bus
  assign queue_pop        = thru_valid && thru_ready;
  assign queue_count_next = queue_count + 3'(push) - 3'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int index = 0; index < QUEUE - 1; index++) begin
        queue_entry[index] <= queue_entry[index + 1];
      end
    end
    if (push) begin
      queue_entry[queue_count - 3'(queue_pop)] <= {!push_word, push_data};
    end
  end

  assign {thru_last, thru_data} = queue_entry[0];

  // wake flags
  // The check stage's next word is looked at, so that a frame start raises
  // its wake as it enters the stage.
  assign next_start         = fifo_pop ? fifo_data[33] : check_start;
  assign next_hop           = fifo_pop ? fifo_data[H0_HOP_LSB +: 4] : header_hop;
  assign next_tunnel        = fifo_pop ? fifo_data[H0_TUNNEL_LSB +: 2] : header_tunnel;
  assign next_tunnel_start  = check_valid_next && next_start && next_hop == 4'd0;
  assign next_through_start = check_valid_next && next_start && next_hop != 4'd0;

  always_comb begin
    for (int tunnel = 0; tunnel < 4; tunnel++) begin
      rx_wake_next[tunnel] =
          (next_tunnel_start && next_tunnel == 2'(tunnel)) ||
          (frame_open_next && !frame_through_next && frame_tunnel_next == 2'(tunnel)) ||
          ((emit_word || emit_end) && emit_tunnel == 2'(tunnel));
      for (int stage = 1; stage < DELAY; stage++) begin
        rx_wake_next[tunnel] = rx_wake_next[tunnel] ||
            ((line_valid[stage] || line_end[stage]) && line_tunnel[stage] == 2'(tunnel));
      end
    end
  end

  assign thru_wake_next = next_through_start ||
                          (frame_open_next && frame_through_next && !frame_drop_next) ||
                          (queue_count_next != 3'd0);

  // thru_valid need not wait for the register gate to open. The through path's
  // ready is a register there that rises only on an edge of that gate, so a
  // word moves the first cycle it can, and fewer words back up at a frame's start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_wake        <= '0;
      thru_wake      <= 1'b0;
      thru_valid     <= 1'b0;
      busy           <= 1'b0;
      crc_error      <= 1'b0;
      thru_truncated <= 1'b0;
      frame_received <= 1'b0;
    end else begin
      rx_wake        <= rx_wake_next;
      thru_wake      <= thru_wake_next;
      thru_valid     <= (queue_count_next != 3'd0);
      busy           <= check_valid_next || frame_open_next || emit_word || emit_end ||
                        (|line_valid[DELAY-1:1]) || (|line_end[DELAY-1:1]) ||
                        (queue_count_next != 3'd0);
      crc_error      <= (new_frame && length_bad) || (frame_cut && !frame_through) ||
                        (tunnel_frame && at_crc_word && !crc_match);
      thru_truncated <= give_up || (frame_cut && frame_through && !frame_drop);
      frame_received <= tunnel_frame && at_crc_word && crc_match;
    end
  end

endmodule
