// UTMI+ receive side of the proxy. Every UTMI input is registered at the pin on
// the free clock, and the rest runs on the proxy's gated clock. Tokens are
// checked by PID and CRC5 and leave one cycle after their last byte reached the
// input register. Bytes after the PID run through CRC16, so a data packet is
// judged when rx_active falls. We count quiet cycles after the last byte to give
// every answer the same start time.
module utmi_receiver (
  input  logic       clk,
  input  logic       clk_free,
  input  logic       rst_n,

  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_active,
  input  logic       rx_error,

  output logic [7:0] byte_data,
  output logic       activity,
  output logic       active,

  output logic       token_valid,
  output logic [1:0] token_kind,
  output logic [6:0] token_address,
  output logic [3:0] token_endpoint,

  output logic       data_pid,
  output logic       data_toggle,
  output logic       payload_valid,
  output logic       packet_end,
  output logic       packet_damaged,
  output logic       ack_packet,

  output logic       turnaround,
  output logic       line_idle,
  output logic       busy
);

  localparam logic [1:0] TOKEN_OUT   = 2'd0;
  localparam logic [1:0] TOKEN_IN    = 2'd1;
  localparam logic [1:0] TOKEN_SETUP = 2'd2;
  localparam logic [1:0] TOKEN_PING  = 2'd3;

  localparam logic [7:0] PID_OUT   = 8'hE1;
  localparam logic [7:0] PID_IN    = 8'h69;
  localparam logic [7:0] PID_SETUP = 8'h2D;
  localparam logic [7:0] PID_PING  = 8'hB4;
  localparam logic [7:0] PID_DATA0 = 8'hC3;
  localparam logic [7:0] PID_DATA1 = 8'h4B;
  localparam logic [7:0] PID_ACK   = 8'hD2;

  localparam logic [15:0] CRC16_RESIDUAL = 16'hB001;

  // input registers
  logic [7:0] data_q;
  logic       valid_q;
  logic       active_q;
  logic       error_q;
  logic       active_delay_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      valid_q        <= 1'b0;
      active_q       <= 1'b0;
      error_q        <= 1'b0;
      active_delay_q <= 1'b0;
    end else begin
      valid_q        <= rx_valid;
      active_q       <= rx_active;
      error_q        <= rx_error;
      active_delay_q <= active_q;
    end
  end

  always_ff @(posedge clk_free) begin
    data_q <= rx_data;
  end

  assign byte_data  = data_q;
  assign activity   = valid_q | error_q;
  assign active     = active_q;

  // position in the packet
  logic [1:0] position_q;
  logic       error_seen_q;
  logic [7:0] pid_q;
  logic [7:0] address_byte_q;
  logic       first;

  assign first = valid_q && position_q == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q   <= 2'd0;
      error_seen_q <= 1'b0;
    end else if (!active_q) begin
      position_q   <= 2'd0;
      error_seen_q <= 1'b0;
    end else begin
      if (valid_q && position_q != 2'd3) begin
        position_q <= position_q + 2'd1;
      end
      if (error_q) begin
        error_seen_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      pid_q <= data_q;
    end
    if (valid_q && position_q == 2'd1) begin
      address_byte_q <= data_q;
    end
  end

  // token check
  logic       crc5_good;
  logic       token_pid;
  logic [1:0] kind;

  usb_crc5 u_crc5 (
    .token ({data_q, address_byte_q}),
    .good  (crc5_good)
  );

  always_comb begin
    token_pid = 1'b1;
    kind      = TOKEN_OUT;
    unique case (pid_q)
      PID_OUT:   kind = TOKEN_OUT;
      PID_IN:    kind = TOKEN_IN;
      PID_SETUP: kind = TOKEN_SETUP;
      PID_PING:  kind = TOKEN_PING;
      default:   token_pid = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= valid_q && position_q == 2'd2 && token_pid && crc5_good && !error_seen_q && !error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q && position_q == 2'd2 && token_pid) begin
      token_kind     <= kind;
      token_address  <= address_byte_q[6:0];
      token_endpoint <= {data_q[2:0], address_byte_q[7]};
    end
  end

  // data packets
  logic [15:0] crc_q;
  logic [15:0] crc_next;

  usb_crc16 u_crc16 (
    .crc  (crc_q),
    .data (data_q),
    .next (crc_next)
  );

  always_ff @(posedge clk) begin
    if (first) begin
      crc_q <= 16'hFFFF;
    end else if (valid_q) begin
      crc_q <= crc_next;
    end
  end

  assign data_pid       = first && (data_q == PID_DATA0 || data_q == PID_DATA1);
  assign data_toggle    = data_q[3];
  assign payload_valid  = valid_q && position_q != 2'd0;
  assign packet_end     = active_delay_q && !active_q;
  assign packet_damaged = error_seen_q || crc_q != CRC16_RESIDUAL;
  assign ack_packet     = packet_end && position_q == 2'd1 && pid_q == PID_ACK && !error_seen_q;

  // quiet cycles since the last byte
  logic [2:0] quiet_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= 3'd7;
    end else if (valid_q) begin
      quiet_q <= 3'd0;
    end else if (quiet_q != 3'd7) begin
      quiet_q <= quiet_q + 3'd1;
    end
  end

  assign turnaround = quiet_q == 3'd4;
  assign line_idle  = !active_delay_q;

  // gate flags
  // A packet, its end and the token it leaves behind, then the quiet count up
  // to the answer. Each term is a register or the count short of its end.
  assign busy = active_q | active_delay_q | valid_q | error_q | token_valid | (quiet_q != 3'd7);

endmodule
