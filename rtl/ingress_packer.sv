// Packs OUT and SETUP data into ingress words, payload little-endian, then a trailer.
// The last two bytes of a packet are its CRC16 and show up as such only when
// rx_active falls, so every byte waits in a two-byte delay line first. A data
// word that finds the output register still full is dropped and the packet
// marked lost, while the partial word and the trailer wait for ingress_ready.
// A flush marks the open packet lost and queues a flush mark behind it. We
// also decode the three standard requests of a SETUP that move toggles and
// the SETUP's direction and GetDescriptor(CONFIGURATION), and write the
// single-word bus reset mark when the proxy asks for it.
module ingress_packer #(
  parameter int INDEX_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   flush,

  input  logic                   start,
  input  logic                   byte_valid,
  input  logic [7:0]             byte_data,
  input  logic                   finish,
  input  logic                   finish_bad,

  // trailer fields, sampled at start
  input  logic [1:0]             kind,
  input  logic [6:0]             address,
  input  logic [3:0]             endpoint,
  input  logic                   toggle,
  input  logic [INDEX_WIDTH-1:0] context_index,

  output logic                   lost,
  output logic                   babble,
  output logic                   complete,
  output logic                   busy,

  // standard request, valid with finish
  output logic [1:0]             request,
  output logic [3:0]             request_endpoint,
  output logic                   request_in,
  output logic                   control_write,
  output logic [7:0]             interface_number,
  output logic [7:0]             configuration_value,
  output logic                   descriptor_read,

  input  logic                   reset_request,
  output logic                   reset_sent,

  output logic                   ingress_valid,
  output logic [31:0]            ingress_data,
  output logic                   ingress_last,
  input  logic                   ingress_ready
);

  import istres_pkg::*;

  localparam logic [9:0] MAX_PACKET_BYTES = 10'd512;

  // CRC delay line
  logic [7:0] hold_old_q;
  logic [7:0] hold_new_q;
  logic [1:0] held_q;
  logic       payload;

  assign payload  = byte_valid && held_q == 2'd2;
  assign complete = held_q == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 2'd0;
    end else if (start) begin
      held_q <= 2'd0;
    end else if (byte_valid && held_q != 2'd2) begin
      held_q <= held_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_valid) begin
      hold_old_q <= hold_new_q;
      hold_new_q <= byte_data;
    end
  end

  // word assembly
  logic [23:0] gather_q;
  logic [1:0]  lane_q;
  logic [9:0]  count_q;
  logic        take;
  logic        word_done;

  assign take      = payload && count_q != MAX_PACKET_BYTES;
  assign word_done = take && lane_q == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_q   <= 2'd0;
      count_q  <= 10'd0;
      babble   <= 1'b0;
      gather_q <= 24'd0;
    end else if (start) begin
      lane_q   <= 2'd0;
      count_q  <= 10'd0;
      babble   <= 1'b0;
      gather_q <= 24'd0;
    end else if (take) begin
      lane_q  <= lane_q + 2'd1;
      count_q <= count_q + 10'd1;
      if (word_done) begin
        gather_q <= 24'd0;
      end else begin
        // Lanes are decoded with constant selects. Yosys turns a write to
        // gather_q[lane_q*8 +: 8] into a select with a negative base, and
        // that netlist then writes lane 0 only when simulated in Verilator.
        for (int lane = 0; lane < 3; lane++) begin
          if (lane_q == 2'(lane)) begin
            gather_q[lane*8 +: 8] <= hold_old_q;
          end
        end
      end
    end else if (payload) begin
      babble <= 1'b1;
    end
  end

  // standard request decode
  // The first word holds bmRequestType, bRequest and wValue, and a halt needs
  // wValue 0 (ENDPOINT_HALT). When an eight-byte packet ends, wIndex is still
  // in the output register as the low byte of the second word, because
  // nothing else is loaded there until the trailer.
  logic [1:0]  request_q;
  logic        control_write_q;
  logic        descriptor_q;
  logic [7:0]  value_q;
  logic [31:0] first_word;

  assign first_word = {hold_old_q, gather_q};

  always_ff @(posedge clk) begin
    if (word_done && count_q == 10'd3) begin
      unique case (first_word[15:0])
        16'h0102: request_q <= first_word[31:16] == 16'h0000 ? REQUEST_HALT : REQUEST_NONE;
        16'h0900: request_q <= REQUEST_CONFIG;
        16'h0B01: request_q <= REQUEST_INTERFACE;
        default:  request_q <= REQUEST_NONE;
      endcase
      control_write_q <= !first_word[7];
      descriptor_q    <= first_word[15:0] == 16'h0680 && first_word[31:24] == 8'h02;
      value_q         <= first_word[23:16];
    end
  end

  assign request          = count_q == 10'd8 ? request_q : REQUEST_NONE;
  assign request_endpoint = ingress_data[3:0];
  assign request_in       = ingress_data[7];
  assign control_write    = control_write_q;

  assign interface_number    = ingress_data[7:0];
  assign configuration_value = value_q;
  assign descriptor_read     = count_q == 10'd8 && descriptor_q;

  // closing words
  logic partial_q;
  logic trailer_q;
  logic trailer_bad_q;
  logic open_q;
  logic mark_q;
  logic send_mark;
  logic send_reset;
  logic free;

  assign free       = !ingress_valid || ingress_ready;
  assign busy       = partial_q || trailer_q || mark_q;
  assign send_mark  = mark_q && !open_q && !partial_q && !trailer_q;
  assign send_reset = reset_request && !mark_q && !open_q && !partial_q && !trailer_q && !flush && !clear;
  assign reset_sent = free && send_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (start) begin
      open_q <= 1'b1;
    end else if (finish) begin
      open_q <= 1'b0;
    end
  end

  // The tunnel drains its ingress FIFO up to the mark after every flush, and
  // we owe one after our own reset and after the tunnel side's.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_q <= 1'b1;
    end else if (clear || flush) begin
      mark_q <= 1'b1;
    end else if (free && send_mark) begin
      mark_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_q     <= 1'b0;
      trailer_q     <= 1'b0;
      trailer_bad_q <= 1'b0;
      lost          <= 1'b0;
    end else if (clear) begin
      partial_q <= 1'b0;
      trailer_q <= 1'b0;
      lost      <= 1'b1;
    end else begin
      if (flush) begin
        lost <= 1'b1;
      end else if (start) begin
        lost <= 1'b0;
      end else if (word_done && !free) begin
        lost <= 1'b1;
      end
      if (finish) begin
        partial_q     <= lane_q != 2'd0;
        trailer_q     <= 1'b1;
        trailer_bad_q <= finish_bad || lost || flush || babble || !complete;
      end else if (free && partial_q) begin
        partial_q <= 1'b0;
      end else if (free && trailer_q) begin
        trailer_q <= 1'b0;
      end
    end
  end

  // trailer word
  logic [1:0]             kind_q;
  logic [6:0]             address_q;
  logic [3:0]             endpoint_q;
  logic                   toggle_q;
  logic [INDEX_WIDTH-1:0] context_q;
  logic [31:0]            trailer;

  always_ff @(posedge clk) begin
    if (start) begin
      kind_q     <= kind;
      address_q  <= address;
      endpoint_q <= endpoint;
      toggle_q   <= toggle;
      context_q  <= context_index;
    end
  end

  always_comb begin
    trailer = '0;
    trailer[TRAILER_KIND_LSB +: 2]              = kind_q;
    trailer[TRAILER_BAD_BIT]                    = trailer_bad_q;
    trailer[TRAILER_ADDR_LSB +: 7]              = address_q;
    trailer[TRAILER_ENDPOINT_LSB +: 4]          = endpoint_q;
    trailer[TRAILER_TOGGLE_BIT]                 = toggle_q;
    trailer[TRAILER_CONTEXT_LSB +: INDEX_WIDTH] = context_q;
    trailer[TRAILER_COUNT_LSB +: 10]            = count_q;
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      ingress_last  <= 1'b0;
    end else if (clear) begin
      ingress_valid <= 1'b0;
    end else if (free) begin
      ingress_valid <= word_done || partial_q || trailer_q || send_mark || send_reset;
      ingress_last  <= !word_done && !partial_q;
    end
  end

  always_ff @(posedge clk) begin
    if (free) begin
      if (word_done) begin
        ingress_data <= {hold_old_q, gather_q};
      end else if (partial_q) begin
        ingress_data <= {8'd0, gather_q};
      end else if (trailer_q) begin
        ingress_data <= trailer;
      end else if (send_mark) begin
        ingress_data <= {KIND_FLUSH_MARK, 30'd0};
      end else if (send_reset) begin
        ingress_data <= {KIND_BUS_RESET, 30'd0};
      end
    end
  end

endmodule
