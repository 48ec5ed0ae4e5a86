// Received frames for this tunnel, prefetch slots and slot notices.
// Each word on the shared bus is handled in its own cycle. The slot of an
// in-sequence DATA frame is chosen at H1 and payload goes straight into
// port A, but the slot only becomes full, and the header only takes effect
// in the cycle after rx_end, when the CRC was good.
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
  output logic [1:0]  grant_general,
  output logic        grant_ep0,

  output logic        apply_valid,
  output logic [3:0]  apply_type,
  output logic        apply_nak,
  output logic [7:0]  apply_ack,
  output logic [7:0]  apply_credit_general,
  output logic [7:0]  apply_credit_ep0,
  output logic        apply_accepted,
  output logic        apply_behind,
  output logic        apply_ahead,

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
  logic [1:0]  fill_queue    [4];
  logic [2:0]  fill_write;
  logic [2:0]  fill_read;
  logic [6:0]  slot_address  [4];
  logic [3:0]  slot_endpoint [4];
  logic [9:0]  slot_count    [4];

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
  logic        free_hit;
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
      apply_accepted <= frame_done & word_good & accepting;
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
      if (restart) begin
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

  // H2 goes straight to the chosen slot, which is free and has no notice
  always_ff @(posedge clk) begin
    if (frame_word && position == 3'd2 && accepting) begin
      slot_address[accept_slot]  <= word[H2_ADDR_LSB +: 7];
      slot_endpoint[accept_slot] <= word[H2_ENDPOINT_LSB +: 4];
      slot_count[accept_slot]    <= word[H2_COUNT_LSB +: 10];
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
  assign fill       = frame_done & word_good & accepting;
  assign free_ready = 1'b1;
  assign free_hit   = free_valid & slot_full[free_slot];

  // A slot-free notice for a slot that is not full comes from before a
  // flush, so it is dropped and grants no credit. A proxy reset frees every
  // full slot at once, since the proxy no longer knows them.
  always_comb begin
    if (proxy_reset) begin
      grant_ep0     = slot_full[0];
      grant_general = 2'(slot_full[1]) + 2'(slot_full[2]) + 2'(slot_full[3]);
    end else begin
      grant_ep0     = free_hit & (free_slot == 2'd0);
      grant_general = 2'(free_hit & (free_slot != 2'd0));
    end
  end

  // Fill notices leave in the order the slots were filled, because the proxy
  // serves an endpoint's slots oldest first.
  assign fill_slot         = fill_queue[fill_read[1:0]];
  assign fill_notice_valid = (fill_write != fill_read);

  always_ff @(posedge clk) begin
    if (fill) begin
      fill_queue[fill_write[1:0]] <= accept_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full  <= '0;
      fill_write <= '0;
      fill_read  <= '0;
    end else if (restart) begin
      slot_full  <= '0;
      fill_write <= '0;
      fill_read  <= '0;
    end else begin
      if (proxy_reset) begin
        slot_full <= '0;
        fill_read <= fill_write;
      end else begin
        if (free_hit) begin
          slot_full[free_slot] <= 1'b0;
        end
        if (fill_notice_taken) begin
          fill_read <= fill_read + 3'd1;
        end
      end
      if (fill) begin
        slot_full[accept_slot] <= 1'b1;
        fill_write             <= fill_write + 3'd1;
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
  end

  assign receive_busy = frame_open | apply_valid | fill_notice_valid;

endmodule
