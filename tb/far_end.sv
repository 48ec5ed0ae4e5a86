// Far end of the link: PCS of the far zone, its four tunnels and through traffic
`timescale 1ns/1ps

module far_end (
  input  logic        tx_clk,
  input  logic        tx_reset_n,
  input  logic [31:0] pcs_tx_data,
  input  logic [3:0]  pcs_tx_ctrl,
  input  logic        rx_clk,
  output logic [31:0] pcs_rx_data,
  output logic [3:0]  pcs_rx_ctrl,
  output logic        pcs_rx_valid,
  output logic        pcs_rx_locked
);

  import istres_pkg::*;
  import istres_reference::*;
  import istres_bench::*;

  // scenario knobs
  logic [3:0]  far_hop;
  int          skip_rate;
  int          rotation;
  bit          sending;
  int          drop_ours[4];
  int          drop_theirs[4];
  int          drop_ours_type[4];
  int          drop_theirs_type[4];
  int          corrupt_theirs[4];
  bit          corrupt_data_only;
  bit          idle_check;
  bit          thru_loss_allowed;
  real         tx_relaxed_until_ns;
  real         rx_relaxed_until_ns;
  bit          cut_tx;
  bit          cut_rx;
  int          settle_cycles;
  int          pause_cycles;
  int          pause_after_words;
  int          noise_words;
  real         open_frame_limit_ns;

  // what was seen on pcs_tx
  int          frame_cycles_max;
  int          frames_seen[4][5];
  int          data_words_seen[4];
  int          bad_frames_seen;
  int          thru_seen;
  int          words_outside_idle;
  real         last_tunnel_frame_ns[4];
  real         last_control_ns[4];
  real         control_gap_min[4];
  int          frames_sent[4];
  int          thru_sent;
  int          thru_cut_seen;
  real         thru_cut_end_ns;
  real         seen_end_ns[$];
  real         sent_end_ns[$];

  // through frames to send west through our block
  link_frame   thru_inject[$];
  bit          thru_inject_corrupt[$];
  bit          thru_inject_truncate[$];

  initial begin
    far_hop             = 4'd0;
    thru_loss_allowed   = 0;
    skip_rate           = 2000;
    rotation            = 0;
    sending             = 1;
    corrupt_data_only   = 0;
    idle_check          = 0;
    tx_relaxed_until_ns = 0;
    rx_relaxed_until_ns = 0;
    cut_tx              = 0;
    cut_rx              = 0;
    settle_cycles       = 0;
    pause_cycles        = 0;
    pause_after_words   = -1;
    noise_words         = 0;
    open_frame_limit_ns = 0;
    thru_cut_seen       = 0;
    thru_cut_end_ns     = 0;
    frame_cycles_max    = 0;
    bad_frames_seen     = 0;
    thru_seen           = 0;
    words_outside_idle  = 0;
    thru_sent           = 0;
    for (int t = 0; t < 4; t++) begin
      drop_ours[t]      = 0;
      drop_theirs[t]    = 0;
      drop_ours_type[t] = 0;
      drop_theirs_type[t] = 0;
      corrupt_theirs[t] = 0;
      data_words_seen[t] = 0;
      frames_sent[t]    = 0;
      last_tunnel_frame_ns[t] = 0;
      last_control_ns[t] = -1.0;
      control_gap_min[t] = 1.0e12;
      for (int k = 0; k < 5; k++)
        frames_seen[t][k] = 0;
    end
  end

  // receive from our block

  logic [31:0] frame_words[$];
  bit          in_frame;
  bit          idle_inside;
  bit          rx_resume;
  longint      tx_cycle;
  longint      first_word_cycle;
  real         last_word_ns;
  int          frames_in_outage[4];

  initial begin
    in_frame     = 0;
    rx_resume    = 0;
    tx_cycle     = 0;
    last_word_ns = 0;
    for (int t = 0; t < 4; t++)
      frames_in_outage[t] = 0;
  end

  function automatic bit tx_relaxed();
    return $realtime < tx_relaxed_until_ns || !tx_reset_n;
  endfunction

  function automatic void tunnel_frame(link_frame f, int cycles);
    int    t;
    int    verdict;
    int    freed;
    int    kind;
    string error;
    t = f.tunnel();

    if (idle_inside) begin
      if (!tx_relaxed())
        fail($sformatf("idle word inside a frame from tunnel %0d: %s", t, f.describe()));
      return;
    end
    if (!f.crc_ok()) begin
      bad_frames_seen++;
      if (!tx_relaxed())
        fail($sformatf("bad CRC on a frame from tunnel %0d: %s", t, f.describe()));
      return;
    end
    kind = int'(f.kind());
    if (kind >= 1 && kind <= 4)
      frames_seen[t][kind]++;
    if (!pcs_rx_locked)
      frames_in_outage[t]++;
    last_tunnel_frame_ns[t] = $realtime;
    if (kind == FRAME_CONTROL) begin
      if (idle_check && last_control_ns[t] >= 0.0 && $realtime - last_control_ns[t] < control_gap_min[t])
        control_gap_min[t] = $realtime - last_control_ns[t];
      last_control_ns[t] = $realtime;
    end
    if (f.kind() == FRAME_DATA && f.length() == 8'd128 && cycles > frame_cycles_max)
      frame_cycles_max = cycles;

    if (drop_ours[t] > 0 && (drop_ours_type[t] == 0 || drop_ours_type[t] == kind)) begin
      drop_ours[t]--;
      far[t].lost(f);
      return;
    end

    // our tunnels address the far zone by its distance
    far[t].hop = far_hop;
    far[t].frame_start_ns = $realtime - 10.0 * real'(cycles + 1);
    error = far[t].receive(f, $realtime, verdict, freed);
    if (error != "") begin
      fail(error);
      return;
    end
    if (verdict == 1) begin
      data_words_seen[t] += int'(f.length());
      out_arrived(t, f, $realtime);
    end
  endfunction

  function automatic bit same_header(logic [31:0] words[$], link_frame f);
    if (words.size() < HEADER_WORDS)
      return 0;
    for (int i = 0; i < HEADER_WORDS; i++)
      if (words[i] != f.word[i])
        return 0;
    return 1;
  endfunction

  // Frames that the mux must drop after a source stop never reach the link.
  function automatic bit skip_dropped(logic [31:0] words[$]);
    while (thru_to_east.size() > 0 && thru_to_east[0].must_drop) begin
      thru_record r;
      r = thru_to_east.pop_front();
      if (same_header(words, r.frame)) begin
        fail($sformatf("through frame %s on pcs_tx, which the mux should have dropped after the source stop",
                       r.frame.describe()));
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void through_frame(link_frame f);
    thru_record r;
    thru_seen++;
    if (!skip_dropped(f.word))
      return;
    if (thru_to_east.size() == 0) begin
      fail($sformatf("through frame on pcs_tx that thru_in never took: %s", f.describe()));
      return;
    end
    r = thru_to_east.pop_front();
    while (thru_loss_allowed && thru_to_east.size() > 0 && (r.frame.word != f.word || r.frame.crc != f.crc))
      r = thru_to_east.pop_front();
    if (r.frame.word != f.word || r.frame.crc != f.crc)
      fail($sformatf("through frame on pcs_tx differs from the one taken on thru_in: %s against %s",
                     f.describe(), r.frame.describe()));
    thru_east_count++;
  endfunction

  // A through frame that ended before its length, as the mux ends one whose source stopped:
  // the words sent must be a prefix of the frame taken on thru_in, followed by exactly the
  // complement of their CRC. Returns 0 if the frame was not one that the bench let be cut.
  function automatic bit through_cut(logic [31:0] words[$]);
    thru_record  r;
    logic [31:0] body[$];
    logic [31:0] expected[$];
    if (words.size() < 5 || words[3][31:16] != THRU_TAG)
      return 0;
    if (!skip_dropped(words))
      return 1;
    if (thru_to_east.size() == 0 || !thru_to_east[0].may_truncate)
      return 0;
    r = thru_to_east.pop_front();
    expected = r.frame.word;
    expected.push_back(r.frame.crc);
    for (int i = 0; i < words.size() - 1; i++)
      body.push_back(words[i]);
    foreach (body[i])
      if (i >= expected.size() || body[i] != expected[i]) begin
        fail($sformatf("cut through frame on pcs_tx differs from the one taken on thru_in in word %0d", i));
        return 1;
      end
    if (words[words.size() - 1] != ~crc32_words(body)) begin
      fail($sformatf("through frame of %0d words taken on thru_in stopped after %0d words: pcs_tx idles inside it for %0.0f ns, and its last word %08x is not the complemented CRC %08x",
                     expected.size(), body.size() + 1, $realtime - last_word_ns, words[words.size() - 1],
                     ~crc32_words(body)));
      return 1;
    end
    thru_cut_seen++;
    thru_cut_end_ns = last_word_ns;
    return 1;
  endfunction

  function automatic void frame_done();
    link_frame f;
    int        cycles;
    f = new();
    for (int i = 0; i < frame_words.size() - 1; i++)
      f.word.push_back(frame_words[i]);
    f.crc = frame_words[frame_words.size() - 1];
    cycles = int'(tx_cycle - first_word_cycle) + 1;
    seen_end_ns.push_back($realtime);
    if (f.word[3][31:16] == THRU_TAG)
      through_frame(f);
    else
      tunnel_frame(f, cycles);
  endfunction

  always @(posedge tx_clk) begin
    bit is_idle;
    bit is_start;
    bit is_word;
    tx_cycle++;
    is_idle  = pcs_tx_ctrl == PCS_K_LANE0 && pcs_tx_data == PCS_IDLE;
    is_start = pcs_tx_ctrl == PCS_K_LANE0 && pcs_tx_data == PCS_START;
    is_word  = pcs_tx_ctrl == 4'b0000;

    if (!tx_reset_n || cut_rx) begin
      in_frame = 0;
    end
    else if (rx_resume && !is_start) begin
      in_frame = 0;
    end
    else if (!is_idle && !is_start && !is_word) begin
      if (!tx_relaxed())
        fail($sformatf("pcs_tx word %08x with ctrl %b is none of idle, start or frame word", pcs_tx_data, pcs_tx_ctrl));
      in_frame = 0;
    end
    else if (is_start) begin
      rx_resume = 0;
      if (in_frame && !through_cut(frame_words)) begin
        bad_frames_seen++;
        if (!tx_relaxed())
          fail($sformatf("start word inside a frame after %0d words", frame_words.size()));
      end
      if (idle_check)
        words_outside_idle++;
      in_frame    = 1;
      idle_inside = 0;
      frame_words.delete();
    end
    else if (is_idle) begin
      if (in_frame && frame_words.size() > 0)
        idle_inside = 1;
      // with a limit set, a frame whose words stop is closed and judged as a cut
      if (in_frame && frame_words.size() > 0 && open_frame_limit_ns > 0.0
          && $realtime - last_word_ns > open_frame_limit_ns) begin
        in_frame = 0;
        if (!through_cut(frame_words)) begin
          bad_frames_seen++;
          if (!tx_relaxed())
            fail($sformatf("frame of %0d words open on pcs_tx with no word for %0.0f ns", frame_words.size(),
                           $realtime - last_word_ns));
        end
      end
    end
    else if (is_word) begin
      if (!in_frame) begin
        if (!tx_relaxed())
          fail($sformatf("frame word %08x on pcs_tx with no start word", pcs_tx_data));
      end
      else begin
        if (frame_words.size() == 0)
          first_word_cycle = tx_cycle;
        frame_words.push_back(pcs_tx_data);
        last_word_ns = $realtime;
        if (frame_words.size() == 1 && pcs_tx_data[7:0] > 8'd128) begin
          if (!tx_relaxed())
            fail($sformatf("frame with payload length %0d on pcs_tx", pcs_tx_data[7:0]));
          in_frame = 0;
        end
        else if (frame_words.size() == HEADER_WORDS + int'(frame_words[0][7:0]) + 1) begin
          in_frame = 0;
          frame_done();
        end
      end
    end
  end

  // send to our block

  logic [31:0] out_words[$];
  logic [3:0]  out_ctrl[$];
  logic [31:0] previous_data;
  logic [3:0]  previous_ctrl;
  int          next_source;
  bit          in_queue_ok;
  int          words_out;

  // Counts sent while a link_rx_rst_n may have lost them are not taken as delivered, so the
  // far tunnel sends them again in a CONTROL frame once that window is over.
  bit          recount[4];

  always @(posedge rx_clk)
    if ($realtime >= rx_relaxed_until_ns)
      for (int t = 0; t < 4; t++)
        if (recount[t] && far[t] != null) begin
          recount[t] = 0;
          far[t].ack_owed = 1;
        end

  // the frame on the wire; its counts reach our tunnel only once its last word is out
  int          current_source;
  link_frame   current_frame;
  bit          current_clean;
  thru_record  current_thru;

  initial begin
    pcs_rx_data   = PCS_IDLE;
    pcs_rx_ctrl   = PCS_K_LANE0;
    pcs_rx_valid  = 0;
    pcs_rx_locked = 0;
    previous_data = PCS_IDLE;
    previous_ctrl = PCS_K_LANE0;
    next_source   = 0;
  end

  function automatic void queue_frame(link_frame f, bit corrupt);
    logic [31:0] words[$];
    int          flip;
    words = f.word;
    words.push_back(f.crc);
    if (corrupt) begin
      flip = 1 + int'($urandom_range(words.size() - 2));
      if (corrupt_data_only && words.size() > HEADER_WORDS + 1)
        flip = HEADER_WORDS + int'($urandom_range(words.size() - HEADER_WORDS - 1));
      words[flip] = words[flip] ^ (32'h1 << $urandom_range(31));
    end
    out_words.push_back(PCS_START);
    out_ctrl.push_back(PCS_K_LANE0);
    foreach (words[i]) begin
      out_words.push_back(words[i]);
      out_ctrl.push_back(4'b0000);
    end
  endfunction

  // one frame from the far zone's tunnels or its through traffic, round robin
  function automatic void pick_frame();
    link_frame  f;
    link_frame  forward;
    thru_record r;
    bit         is_new;
    bit         corrupt;
    bit         truncate;
    int         source;
    int         flip;
    for (int k = 0; k < 5; k++) begin
      source = (next_source + k) % 5;
      if (source == 4) begin
        if (thru_inject.size() > 0) begin
          f        = thru_inject.pop_front();
          corrupt  = thru_inject_corrupt.pop_front();
          truncate = thru_inject_truncate.pop_front();
          if (corrupt) begin
            // the bit flip goes in before forwarding, so the expected CRC follows it
            flip = HEADER_WORDS + int'($urandom_range(int'(f.length()) - 1));
            f.word[flip] = f.word[flip] ^ 32'h0000_0100;
          end
          // a function call as a constructor argument comes out null in Verilator 5.046
          forward = forwarded(f);
          r = new(forward);
          r.may_truncate = truncate;
          r.may_vanish   = truncate;
          thru_to_west.push_back(r);
          queue_frame(f, 0);
          current_source = 4;
          current_frame  = f;
          current_thru   = r;
          thru_sent++;
          next_source = 0;
          return;
        end
      end
      else begin
        f = far[source].next_frame($realtime, is_new);
        if (f != null) begin
          f.set_hop(4'd0);
          f.seal();
          frames_sent[source]++;
          if (is_new)
            in_queued(source, f);
          next_source = source + 1;
          if (drop_theirs[source] > 0 && (drop_theirs_type[source] == 0 || drop_theirs_type[source] == int'(f.kind()))) begin
            drop_theirs[source]--;
            if (f.kind() == FRAME_DATA)
              far[source].gap_made = 1;
            return;
          end
          corrupt = corrupt_theirs[source] > 0;
          if (corrupt) begin
            corrupt_theirs[source]--;
            far[source].gap_made = 1;
          end
          if ($realtime < rx_relaxed_until_ns) begin
            far[source].gap_made = 1;
            recount[source] = 1;
          end
          queue_frame(f, corrupt);
          current_source = source;
          current_frame  = f;
          current_clean  = !corrupt;
          return;
        end
      end
    end
  endfunction

  // A DATA or CONTROL frame that got through in one piece: our tunnel has its counts now.
  function automatic void frame_out_done();
    link_frame f;
    int        t;
    f = current_frame;
    t = current_source;
    current_frame = null;
    current_thru  = null;
    if (t <= 3)
      sent_end_ns.push_back($realtime);
    if (t > 3 || !current_clean || $realtime < rx_relaxed_until_ns)
      return;
    if (f.kind() == FRAME_RESYNC || f.kind() == FRAME_RESYNC_ACK) begin
      for (int c = 0; c < 2; c++)
        credit_delivered(t, c, far[t].granted_total[c], $realtime);
      return;
    end
    if (f.kind() != FRAME_DATA && f.kind() != FRAME_CONTROL)
      return;
    out_acked(t, f.ack(), $realtime);
    far[t].ack_delivered(f.ack(), $realtime);
    for (int c = 0; c < 2; c++)
      credit_delivered(t, c, far[t].granted_total[c], $realtime);
    if (f.kind() == FRAME_CONTROL && f.nak() && far[t].up && !far[t].resyncing && far[t].peer_up)
      far[t].answer_due_ns = $realtime;
  endfunction

  // The line breaks: the frame on the wire is lost, and with both_ways so is everything our
  // block sends until the link is back.
  function automatic void link_cut(bit both_ways);
    if (current_frame != null) begin
      if (current_source < 4) begin
        if (current_frame.kind() == FRAME_DATA)
          far[current_source].gap_made = 1;
      end
      else begin
        current_thru.may_truncate = 1;
        current_thru.may_vanish   = 1;
      end
      current_frame = null;
      current_thru  = null;
    end
    out_words.delete();
    out_ctrl.delete();
    cut_tx = 1;
    if (both_ways) begin
      cut_rx   = 1;
      in_frame = 0;
      for (int t = 0; t < 4; t++)
        far[t].loss_possible = 1;
    end
  endfunction

  // Our receiver needs a few idle words to align before the first frame.
  function automatic void link_restore();
    cut_tx        = 0;
    settle_cycles = 24;
    if (cut_rx) begin
      cut_rx    = 0;
      rx_resume = 1;
    end
  endfunction

  always @(posedge rx_clk) begin
    logic [31:0] data;
    logic [3:0]  ctrl;
    logic [63:0] data_pair;
    logic [7:0]  ctrl_pair;
    if (skip_rate > 0 && $urandom_range(skip_rate - 1) == 0) begin
      pcs_rx_valid <= 1'b0;
    end
    else begin
      if (settle_cycles > 0)
        settle_cycles--;
      else if (noise_words > 0)
        ;
      else if (out_words.size() == 0 && sending && pcs_rx_locked && !cut_tx) begin
        words_out = 0;
        pick_frame();
      end
      if (out_words.size() > 0 && pause_cycles > 0 && words_out == pause_after_words) begin
        pause_cycles--;
        data = PCS_IDLE;
        ctrl = PCS_K_LANE0;
      end
      else if (out_words.size() == 0 && noise_words > 0) begin
        // a PCS that is still settling delivers words that are neither idle nor start
        data = $urandom();
        ctrl = 4'b0000;
        noise_words--;
      end
      else if (out_words.size() > 0) begin
        data = out_words.pop_front();
        ctrl = out_ctrl.pop_front();
        words_out++;
        if (ctrl == 4'b0000)
          link_words_sent++;
        if (out_words.size() == 0 && current_frame != null)
          frame_out_done();
      end
      else begin
        data = PCS_IDLE;
        ctrl = PCS_K_LANE0;
      end
      data_pair = {data, previous_data};
      ctrl_pair = {ctrl, previous_ctrl};
      pcs_rx_data  <= data_pair[32 - 8 * rotation +: 32];
      pcs_rx_ctrl  <= ctrl_pair[4 - rotation +: 4];
      pcs_rx_valid <= 1'b1;
      previous_data = data;
      previous_ctrl = ctrl;
    end
  end

  // frames that the far end has queued but not yet put on the link
  function automatic int words_waiting();
    return out_words.size();
  endfunction

endmodule
