// Received frames for this tunnel, prefetch slots and slot notices.
// Each word on the shared bus is handled in its own cycle. The slot of an
// in-sequence DATA frame is chosen at H1 and payload goes straight into
// port A, but the header only takes effect, and the slot only becomes full,
// in the cycle after rx_end, when the CRC was good and the frame does not
// answer an earlier SETUP to its endpoint than the latest. The record of
// full slots outlives a restart, so the granted counts can start again from
// the slots that are free.
module tunnel_receive
  import istres_pkg::*;
#(
  parameter int TUNNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        up,
  input  logic        restart,
  input  logic        proxy_reset,
  input  logic [7:0]  rx_expected,

  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        rx_first,
  input  logic [1:0]  rx_tunnel,
  input  logic        rx_end,
  input  logic        rx_crc_ok,

  output logic        pref_write,
  output logic [8:0]  pref_addr,
  output logic [31:0] pref_wdata,

  input  logic        free_valid,
  input  logic [1:0]  free_slot,
  output logic        free_ready,
  output logic        grant_general,
  output logic        grant_ep0,
  output logic [1:0]  record_free_general,
  output logic        record_free_ep0,

  output logic        apply_valid,
  output logic [3:0]  apply_type,
  output logic        apply_nak,
  output logic [7:0]  apply_ack,
  output logic [7:0]  apply_credit_general,
  output logic [7:0]  apply_credit_ep0,
  output logic        apply_accepted,
  output logic        apply_behind,
  output logic        apply_ahead,
  output logic [6:0]  in_address,
  output logic [3:0]  in_endpoint,
  output logic [7:0]  in_built,
  input  logic        built_stale,
  input  logic        setup_renewed,

  output logic        fill_notice_valid,
  output logic [25:0] fill_notice_data,
  input  logic        fill_notice_taken,

  output logic        receive_busy
);

  localparam logic [1:0] TUNNEL_FIELD = 2'(TUNNEL);

  logic        frame_open;
  logic [2:0]  position;
  logic        frame_class;
  logic        accepting;
  logic [1:0]  accept_slot;
  logic [6:0]  payload_offset;

  logic [3:0]  slot_full;
  logic        built_stale_q;
  logic        in_stale;
  logic [3:0]  slot_full_next;
  logic [3:0]  credit_out;
  logic [3:0]  credit_out_next;
  logic [1:0]  fill_queue    [4];
  logic [3:0]  fill_untold;
  logic [3:0]  fill_untold_next;
  logic [2:0]  fill_write;
  logic [2:0]  fill_read;
  logic [6:0]  slot_address  [4];
  logic [3:0]  slot_endpoint [4];
  logic [9:0]  slot_count    [4];
  logic        slot_toggle   [4];

  logic        bus_mine;
  logic        word_valid;
  logic        word_first;
  logic        word_end;
  logic        word_good;
  logic [31:0] word;

  logic        frame_start;
  logic        frame_word;
  logic        frame_done;
  logic [7:0]  seq_distance;
  logic        seq_current;
  logic        seq_behind;
  logic        is_data;
  logic [1:0]  general_slot;
  logic        slot_found;
  logic [1:0]  chosen_slot;
  logic        fill;
  logic        drop;
  logic        free_hit;
  logic        free_grant;
  logic [3:0]  fill_slots;
  logic [3:0]  free_slots;
  logic [1:0]  fill_slot;

  // The bus comes from the link region across the floorplan, so every input
  // is registered before it is used.
  assign bus_mine = (rx_tunnel == TUNNEL_FIELD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_end   <= 1'b0;
      word_good  <= 1'b0;
    end else begin
      word_valid <= rx_valid & bus_mine;
      word_first <= rx_first;
      word_end   <= rx_end & bus_mine;
      word_good  <= rx_crc_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid && bus_mine) begin
      word <= rx_data;
    end
  end

  assign frame_start = word_valid & word_first & enable;
  assign frame_word  = word_valid & ~word_first & ~word_end & frame_open;
  assign frame_done  = word_end & frame_open;

  // sequence check at H1
  assign is_data      = (apply_type == FRAME_DATA);
  assign seq_distance = rx_expected - word[H1_SEQ_LSB +: 8];
  assign seq_current  = (seq_distance == 8'd0);
  assign seq_behind   = ~seq_current & (~seq_distance[7] | (seq_distance[6:0] == 7'd0));

  // slot choice: class 1 takes slot 0, class 0 the lowest free of 1 to 3
  always_comb begin
    general_slot = 2'd3;
    if (!slot_full[1]) begin
      general_slot = 2'd1;
    end else if (!slot_full[2]) begin
      general_slot = 2'd2;
    end
  end

  assign chosen_slot = frame_class ? 2'd0 : general_slot;
  assign slot_found  = ~slot_full[chosen_slot];

  // header capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open     <= 1'b0;
      position       <= '0;
      accepting      <= 1'b0;
      accept_slot    <= '0;
      payload_offset <= '0;
      apply_valid    <= 1'b0;
      apply_accepted <= 1'b0;
      apply_behind   <= 1'b0;
      apply_ahead    <= 1'b0;
    end else begin
      apply_valid    <= frame_done & word_good;
      apply_accepted <= frame_done & word_good & accepting & ~proxy_reset;
      if (frame_start) begin
        frame_open     <= 1'b1;
        position       <= 3'd1;
        accepting      <= 1'b0;
        payload_offset <= '0;
        apply_behind   <= 1'b0;
        apply_ahead    <= 1'b0;
      end else if (frame_word) begin
        if (position != 3'd5) begin
          position <= position + 3'd1;
        end else begin
          payload_offset <= payload_offset + 7'd1;
        end
        if (position == 3'd1) begin
          accepting    <= is_data & up & seq_current & slot_found;
          accept_slot  <= chosen_slot;
          apply_behind <= is_data & seq_behind;
          apply_ahead  <= is_data & ~seq_current & ~seq_behind;
        end
      end else if (frame_done) begin
        frame_open <= 1'b0;
        accepting  <= 1'b0;
      end
      // A frame still on its way keeps no slot across a restart or a proxy
      // reset, so the peer sends it again.
      if (restart || proxy_reset) begin
        accepting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      apply_type  <= word[H0_TYPE_LSB +: 4];
      apply_nak   <= word[H0_NAK_BIT];
      frame_class <= word[H0_CLASS_BIT];
    end
    if (frame_word && position == 3'd1) begin
      apply_ack            <= word[H1_ACK_LSB +: 8];
      apply_credit_general <= word[H1_CREDIT_GENERAL_LSB +: 8];
      apply_credit_ep0     <= word[H1_CREDIT_EP0_LSB +: 8];
    end
  end

  // stale answers
  // The address and endpoint of H2 are kept for the check, and H3 decides. A
  // SETUP to the same endpoint that is committed before the frame takes
  // effect makes it stale as well.
  always_ff @(posedge clk) begin
    if (frame_word && position == 3'd2) begin
      in_address  <= word[H2_ADDR_LSB +: 7];
      in_endpoint <= word[H2_ENDPOINT_LSB +: 4];
    end
  end

  assign in_built = word[H3_BUILT_ACK_LSB +: 8];
  assign in_stale = built_stale_q | setup_renewed;

  always_ff @(posedge clk) begin
    if (frame_word && position == 3'd3) begin
      built_stale_q <= built_stale | setup_renewed;
    end else if (setup_renewed) begin
      built_stale_q <= 1'b1;
    end
  end

  // H2 goes straight to the chosen slot, which is free and has no notice
  always_ff @(posedge clk) begin
    if (frame_word && position == 3'd2 && accepting) begin
      slot_address[accept_slot]  <= word[H2_ADDR_LSB +: 7];
      slot_endpoint[accept_slot] <= word[H2_ENDPOINT_LSB +: 4];
      slot_count[accept_slot]    <= word[H2_COUNT_LSB +: 10];
      slot_toggle[accept_slot]   <= word[H2_TOGGLE_BIT];
    end
  end

  // payload into port A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pref_write <= 1'b0;
      pref_addr  <= '0;
    end else begin
      pref_write <= frame_word & (position == 3'd5) & accepting;
      pref_addr  <= {accept_slot, payload_offset};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_word) begin
      pref_wdata <= word;
    end
  end

  // slot states
  // A stale answer is taken on the link but fills no slot, so its credit goes
  // straight back to the peer.
  assign fill       = apply_accepted & ~in_stale;
  assign drop       = apply_accepted & in_stale;
  assign free_ready = ~apply_accepted;
  assign free_hit   = free_valid & free_ready & slot_full[free_slot];
  assign free_grant = free_hit & ~credit_out[free_slot];
  assign fill_slots = fill ? 4'(1 << accept_slot) : 4'd0;
  assign free_slots = free_hit ? 4'(1 << free_slot) : 4'd0;

  // A slot-free notice waits while a frame takes effect, so a drop and a
  // notice never grant in the same cycle.
  assign grant_ep0     = (free_grant & (free_slot == 2'd0)) | (drop & frame_class);
  assign grant_general = (free_grant & (free_slot != 2'd0)) | (drop & ~frame_class);

  // Fill notices not yet loaded when a restart comes are dropped, and the
  // proxy never learns of their slots, so the restart empties those slots.
  assign fill_untold_next = fill_untold & ~(fill_notice_taken ? 4'(1 << fill_slot) : 4'd0);

  // A proxy reset marks every slot full until the proxy's notice for it comes
  // back. A slot that was free then has its credit with the peer already, so
  // credit_out keeps its notice from granting a second one. A restart starts
  // the peer's credits afresh and clears credit_out.
  always_comb begin
    if (proxy_reset) begin
      slot_full_next = '1;
    end else if (restart) begin
      slot_full_next = slot_full & ~free_slots & ~fill_untold_next;
    end else begin
      slot_full_next = (slot_full & ~free_slots) | fill_slots;
    end
    if (restart) begin
      credit_out_next = '0;
    end else if (proxy_reset) begin
      credit_out_next = credit_out | (~slot_full & ~fill_slots);
    end else begin
      credit_out_next = credit_out & ~free_slots;
    end
  end

  assign record_free_ep0     = ~slot_full_next[0];
  assign record_free_general = 2'(!slot_full_next[1]) + 2'(!slot_full_next[2]) + 2'(!slot_full_next[3]);

  // Fill notices leave in the order the slots were filled, because the proxy
  // serves an endpoint's slots oldest first.
  assign fill_slot         = fill_queue[fill_read[1:0]];
  assign fill_notice_valid = (fill_write != fill_read);

  always_ff @(posedge clk) begin
    if (fill) begin
      fill_queue[fill_write[1:0]] <= accept_slot;
    end
  end

  // The record starts with every slot full, and the proxy's notices free them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full   <= '1;
      credit_out  <= '0;
      fill_untold <= '0;
    end else begin
      slot_full   <= slot_full_next;
      credit_out  <= credit_out_next;
      fill_untold <= (restart || proxy_reset) ? 4'd0 : (fill_untold_next | fill_slots);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_write <= '0;
      fill_read  <= '0;
    end else if (restart) begin
      fill_write <= '0;
      fill_read  <= '0;
    end else if (proxy_reset) begin
      fill_read <= fill_write;
    end else begin
      if (fill_notice_taken) begin
        fill_read <= fill_read + 3'd1;
      end
      if (fill) begin
        fill_write <= fill_write + 3'd1;
      end
    end
  end

  always_comb begin
    fill_notice_data = '0;
    fill_notice_data[NOTICE_TYPE_LSB +: 2]     = NOTICE_SLOT_FILL;
    fill_notice_data[NOTICE_SLOT_LSB +: 2]     = fill_slot;
    fill_notice_data[NOTICE_ADDR_LSB +: 7]     = slot_address[fill_slot];
    fill_notice_data[NOTICE_ENDPOINT_LSB +: 4] = slot_endpoint[fill_slot];
    fill_notice_data[NOTICE_COUNT_LSB +: 10]   = slot_count[fill_slot];
    fill_notice_data[NOTICE_TOGGLE_BIT]        = slot_toggle[fill_slot];
  end

  assign receive_busy = frame_open | apply_valid | fill_notice_valid;

endmodule
