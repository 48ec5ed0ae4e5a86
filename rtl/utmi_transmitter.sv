// UTMI+ transmit side: handshakes and IN data packets read from a prefetch slot.
// A prepare request starts the slot reads three cycles before the packet
// starts, so the first word is in the buffer before the PID can be taken. Two
// word registers absorb the two-cycle read latency while tx_ready pauses, and
// the CRC16 follows the last data byte. A spoil request during the packet
// inverts the CRC16, so the host drops data that the tunnel may be refilling.
// While the link state asks for a chirp we hold tx_valid with 0x00.
module utmi_transmitter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        prepare,
  input  logic [1:0]  prepare_slot,
  input  logic [9:0]  prepare_count,

  input  logic        start,
  input  logic [7:0]  start_pid,
  input  logic        start_data,

  input  logic        spoil,
  output logic        spoiled,
  output logic        sent,

  input  logic        chirp,

  // payload bytes as they are loaded
  output logic        payload_load,
  output logic [7:0]  payload_byte,

  output logic [7:0]  tx_data,
  output logic        tx_valid,
  input  logic        tx_ready,

  output logic        pref_read,
  output logic [8:0]  pref_addr,
  input  logic [31:0] pref_rdata,

  output logic        busy
);

  // slot reads
  logic [1:0]  slot_q;
  logic [6:0]  next_word_q;
  logic [7:0]  words_left_q;
  logic [1:0]  read_delay_q;
  logic [1:0]  stored_q;
  logic [2:0]  reserved;
  logic        issue;

  assign reserved = {1'b0, stored_q} + {2'b0, pref_read} + {2'b0, read_delay_q[0]} + {2'b0, read_delay_q[1]};
  assign issue    = words_left_q != 8'd0 && reserved < 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pref_read    <= 1'b0;
      read_delay_q <= 2'd0;
      words_left_q <= 8'd0;
      next_word_q  <= 7'd0;
      slot_q       <= 2'd0;
      pref_addr    <= 9'd0;
    end else begin
      read_delay_q <= {read_delay_q[0], pref_read};
      if (prepare) begin
        pref_read    <= prepare_count != 10'd0;
        pref_addr    <= {prepare_slot, 7'd0};
        slot_q       <= prepare_slot;
        next_word_q  <= 7'd1;
        words_left_q <= prepare_count == 10'd0 ? 8'd0 : 8'((prepare_count - 10'd1) >> 2);
      end else begin
        pref_read <= issue;
        if (issue) begin
          pref_addr    <= {slot_q, next_word_q};
          next_word_q  <= next_word_q + 7'd1;
          words_left_q <= words_left_q - 8'd1;
        end
      end
    end
  end

  // Slot reads in flight and the packet on the bus. The buffer only moves with
  // reads and with tx_ready, so nothing else needs the clock.
  assign busy = tx_valid | pref_read | (|read_delay_q);

  // byte sequence
  typedef enum logic [1:0] {
    SEND_DATA,
    SEND_CRC_LOW,
    SEND_LAST,
    SEND_CHIRP
  } phase_t;

  phase_t      phase_q;
  logic [15:0] crc_q;
  logic [15:0] crc_next;
  logic [9:0]  remaining_q;
  logic [1:0]  lane_q;
  logic [31:0] head_q;
  logic [31:0] tail_q;
  logic [7:0]  data_byte;
  logic        advance;
  logic        load_byte;
  logic        pop;
  logic        capture;
  logic        in_packet_q;
  logic        corrupt;

  // tx_ready is used unregistered, because the PHY expects the next byte in the
  // cycle after it takes one.
  assign data_byte = head_q[lane_q*8 +: 8];
  assign advance   = tx_valid && tx_ready;
  assign load_byte = advance && phase_q == SEND_DATA && remaining_q != 10'd0;
  assign pop       = load_byte && (lane_q == 2'd3 || remaining_q == 10'd1);
  assign capture   = read_delay_q[1];

  assign payload_load = load_byte;
  assign payload_byte = data_byte;

  usb_crc16 u_crc16 (
    .crc  (crc_q),
    .data (data_byte),
    .next (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid    <= 1'b0;
      phase_q     <= SEND_LAST;
      remaining_q <= 10'd0;
      lane_q      <= 2'd0;
    end else if (chirp) begin
      tx_valid <= 1'b1;
      phase_q  <= SEND_CHIRP;
    end else if (phase_q == SEND_CHIRP) begin
      tx_valid <= 1'b0;
      phase_q  <= SEND_LAST;
    end else if (prepare) begin
      remaining_q <= prepare_count;
      lane_q      <= 2'd0;
    end else if (start) begin
      tx_valid <= 1'b1;
      if (start_data) begin
        phase_q <= SEND_DATA;
      end else begin
        phase_q <= SEND_LAST;
      end
    end else if (advance) begin
      unique case (phase_q)
        SEND_DATA: begin
          if (remaining_q != 10'd0) begin
            remaining_q <= remaining_q - 10'd1;
            lane_q      <= lane_q + 2'd1;
          end else begin
            phase_q <= SEND_CRC_LOW;
          end
        end
        SEND_CRC_LOW: phase_q <= SEND_LAST;
        SEND_LAST:    tx_valid <= 1'b0;
        SEND_CHIRP:   ;
      endcase
    end
  end

  // The window runs from the prepare to the load of the last CRC byte, so a
  // packet that the host has already received whole keeps its handshake.
  assign corrupt = spoiled | spoil;
  assign sent    = advance && phase_q == SEND_CRC_LOW && !corrupt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      spoiled     <= 1'b0;
    end else if (prepare) begin
      in_packet_q <= 1'b1;
      spoiled     <= spoil;
    end else begin
      if (advance && phase_q == SEND_CRC_LOW) begin
        in_packet_q <= 1'b0;
      end
      if (spoil && in_packet_q) begin
        spoiled <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= 8'd0;
    end else if (chirp) begin
      tx_data <= 8'd0;
    end else if (start) begin
      tx_data <= start_pid;
    end else if (load_byte) begin
      tx_data <= data_byte;
    end else if (advance && phase_q == SEND_DATA) begin
      tx_data <= crc_q[7:0] ^ {8{~corrupt}};
    end else if (advance && phase_q == SEND_CRC_LOW) begin
      tx_data <= crc_q[15:8] ^ {8{~corrupt}};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      crc_q <= 16'hFFFF;
    end else if (load_byte) begin
      crc_q <= crc_next;
    end
  end

  // two-word buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_q <= 2'd0;
    end else if (prepare) begin
      stored_q <= 2'd0;
    end else if (capture && !pop) begin
      stored_q <= stored_q + 2'd1;
    end else if (pop && !capture) begin
      stored_q <= stored_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      if (stored_q == 2'd0 || (stored_q == 2'd1 && pop)) begin
        head_q <= pref_rdata;
      end else if (stored_q == 2'd1) begin
        tail_q <= pref_rdata;
      end else begin
        head_q <= tail_q;
        tail_q <= pref_rdata;
      end
    end else if (pop) begin
      head_q <= tail_q;
    end
  end

endmodule
