// Neighbouring link block on the through port: a frame source on thru_in and a sink on thru_out
`timescale 1ns/1ps

module thru_port (
  input  logic        clk,
  input  logic        reset_n,
  output logic [31:0] in_data,
  output logic        in_last,
  output logic        in_valid,
  input  logic        in_ready,
  input  logic [31:0] out_data,
  input  logic        out_last,
  input  logic        out_valid,
  output logic        out_ready
);

  import istres_pkg::*;
  import istres_reference::*;
  import istres_bench::*;

  // scenario knobs
  int          valid_gaps;
  int          ready_gaps;
  bit          hold_ready_low;
  int          offer_delay;
  int          stop_after_words;
  bit          mark_cut;
  bit          mark_dropped;

  // one stall of out_ready, armed for a word of the next frame or started by stall()
  int          stall_word;
  int          stall_cycles;
  int          stall_left;
  int          stalls_done;

  // source
  link_frame   queue[$];
  logic [31:0] words[$];
  int          index;
  bit          active;
  int          frames_taken;
  int          words_taken;
  int          wait_cycles;
  bit          stopped;
  real         last_taken_ns;

  // sink
  logic [31:0] received[$];
  int          frames_received;
  int          truncated_received;
  int          frames_ended;
  real         last_end_ns;
  bit          last_valid;
  bit          last_ready;
  logic [31:0] last_data;
  bit          last_last;

  initial begin
    valid_gaps         = 0;
    ready_gaps         = 0;
    hold_ready_low     = 0;
    offer_delay        = 0;
    stop_after_words   = -1;
    mark_cut           = 0;
    mark_dropped       = 0;
    stall_word         = -1;
    stall_cycles       = 0;
    stall_left         = 0;
    stalls_done        = 0;
    stopped            = 0;
    last_taken_ns      = 0;
    active             = 0;
    frames_taken       = 0;
    words_taken        = 0;
    frames_received    = 0;
    truncated_received = 0;
    frames_ended       = 0;
    last_end_ns        = 0;
    wait_cycles        = 0;
    in_valid           = 0;
    in_data            = 0;
    in_last            = 0;
    out_ready          = 0;
    last_valid         = 0;
  end

  // frames for the east link, the last word being its own CRC
  function automatic link_frame make_through(int payload_words, logic [3:0] hop, int serial);
    logic [31:0] payload[$];
    link_frame   f;
    for (int i = 0; i < payload_words; i++)
      payload.push_back($urandom());
    f = make_frame(FRAME_DATA, hop, 2'($urandom_range(3)), 1'b0, $urandom(), payload);
    f.word[1] = $urandom();
    f.word[3] = {THRU_TAG, 16'(serial)};
    f.word[4] = $urandom();
    f.seal();
    return f;
  endfunction

  function automatic void send(link_frame f);
    queue.push_back(f);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !active;
  endfunction

  // A source that stopped in mid-frame either sends the rest of the frame or, like a
  // neighbour that was reset, gives it up and goes on with the next one.
  function automatic void resume();
    stopped = 0;
  endfunction

  function automatic void abandon();
    if (active) begin
      void'(queue.pop_front());
      active = 0;
    end
    stopped = 0;
  endfunction

  // source
  always @(posedge clk) begin
    bit moved;
    moved = in_valid && in_ready;
    if (!reset_n && in_ready)
      fail("thru_in_ready high while core_rst_n is asserted");
    if (moved) begin
      if (index == 0) begin
        thru_record r;
        link_frame  head;
        head = queue[0];
        r = new(head);
        r.may_truncate = mark_cut;
        r.must_drop    = mark_dropped;
        thru_to_east.push_back(r);
      end
      words_taken++;
      last_taken_ns = $realtime;
      index++;
      if (index == words.size()) begin
        void'(queue.pop_front());
        active = 0;
        frames_taken++;
      end
      else if (index == stop_after_words) begin
        stopped          = 1;
        stop_after_words = -1;
      end
    end

    if (!active && queue.size() > 0) begin
      if (wait_cycles < offer_delay)
        wait_cycles++;
      else begin
        words = queue[0].word;
        words.push_back(queue[0].crc);
        index       = 0;
        active      = 1;
        wait_cycles = 0;
      end
    end

    if (in_valid && !moved)
      ;
    else if (active && !stopped && !(valid_gaps > 0 && $urandom_range(valid_gaps) == 0)) begin
      in_valid <= 1'b1;
      in_data  <= words[index];
      in_last  <= index == words.size() - 1;
    end
    else
      in_valid <= 1'b0;
  end

  // sink
  always @(posedge clk) begin
    if (reset_n && last_valid && !last_ready && (!out_valid || out_data != last_data || out_last != last_last))
      fail("thru_out changed while valid and not ready");
    if (!reset_n && out_valid)
      fail("thru_out_valid high while core_rst_n is asserted");
    if (!reset_n)
      received.delete();
    else if (out_valid && out_ready) begin
      received.push_back(out_data);
      if (out_last) begin
        frames_ended++;
        last_end_ns = $realtime;
        frame_arrived();
        received.delete();
      end
    end
    last_valid = out_valid;
    last_ready = out_ready;
    last_data  = out_data;
    last_last  = out_last;

    if (stall_left > 0)
      stall_left--;
    if (hold_ready_low || stall_left > 0)
      out_ready <= 1'b0;
    else if (ready_gaps > 0)
      out_ready <= $urandom_range(ready_gaps) != 0;
    else
      out_ready <= 1'b1;
  end

  // out_ready low for exactly cycles edges from the next one on. Call it just after an edge.
  task automatic stall(int cycles);
    out_ready   = 1'b0;
    stall_left  = cycles;
    stalls_done++;
  endtask

  // An armed stall starts in the cycle in which its word is first offered. A word shows on
  // out_data just after the edge that took the one before it, so we look half a nanosecond later.
  always @(posedge clk) begin
    #0.5;
    if (reset_n && stall_word >= 0 && out_valid && received.size() == stall_word) begin
      stall_word = -1;
      stall(stall_cycles);
    end
  end

  function automatic bit starts_like(thru_record r);
    foreach (received[i])
      if (i < 5 && i < r.frame.word.size() && received[i] != r.frame.word[i])
        return 0;
    return 1;
  endfunction

  function automatic void frame_arrived();
    thru_record  r;
    logic [31:0] body[$];
    logic [31:0] expected[$];
    if (thru_to_west.size() == 0) begin
      fail($sformatf("frame of %0d words on thru_out that the far end never sent", received.size()));
      return;
    end
    r = thru_to_west.pop_front();
    // a frame cut early on the link, or given up whole, may never show up here
    while (r.may_vanish && thru_to_west.size() > 0 && !starts_like(r))
      r = thru_to_west.pop_front();
    expected = r.frame.word;
    expected.push_back(r.frame.crc);
    if (received == expected) begin
      frames_received++;
      thru_west_count++;
      return;
    end
    for (int i = 0; i < received.size() - 1; i++)
      body.push_back(received[i]);
    if (r.may_truncate && received.size() < expected.size()) begin
      for (int i = 0; i < body.size(); i++)
        if (body[i] != expected[i]) begin
          fail($sformatf("truncated through frame differs from the one sent in word %0d", i));
          return;
        end
      if (received[received.size() - 1] != ~crc32_words(body)) begin
        fail($sformatf("truncated through frame of %0d words ends with %08x, not the complemented CRC %08x",
                       received.size(), received[received.size() - 1], ~crc32_words(body)));
        return;
      end
      truncated_received++;
      thru_truncated_count++;
      return;
    end
    begin
      int first;
      first = -1;
      foreach (received[i])
        if (first < 0 && (i >= expected.size() || received[i] != expected[i]))
          first = i;
      fail($sformatf("through frame on thru_out (%0d words) differs from the one sent (%0d words) from word %0d, last word %08x, CRC of the words before it %08x",
                     received.size(), expected.size(), first, received[received.size() - 1], crc32_words(body)));
    end
  endfunction

endmodule
