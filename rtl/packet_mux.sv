// Deficit round robin over the four tunnels, with the through path served
// between frames. Whenever a frame ends and a through word is waiting, the
// through frame goes next, unless the frame that ended was itself a through
// frame and a tunnel has one ready, so the through source never waits behind
// more than one tunnel frame and the tunnels keep every other frame slot. A
// tunnel frame starts only with room for it in the transmit FIFO and then moves
// one word per cycle, while through words move one at a time under ready. A
// through frame whose words stop coming is ended on the link with a bad CRC,
// and the rest of it is dropped when it turns up.
module packet_mux
  import istres_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       tx_request,
  input  logic [3:0][7:0]  tx_length,
  output logic [3:0]       tx_grant,
  input  logic [3:0]       tx_valid,
  input  logic [3:0][31:0] tx_data,
  input  logic [3:0]       tx_last,

  input  logic             thru_valid,
  input  logic [31:0]      thru_data,
  input  logic             thru_last,
  output logic             thru_ready,

  input  logic [7:0]       drr_quantum,

  output logic             out_valid,
  output logic [31:0]      out_data,
  output logic             out_last,
  output logic             out_start,
  output logic             out_needs_crc,
  output logic             out_cut,
  input  logic [5:0]       free_words,
  input  logic             framer_ready,

  output logic             busy,
  output logic             thru_stopped
);

  // A 134-word frame gains at most 16 entries in the transmit FIFO while it is
  // written, so 18 free entries leave room for it and for the word still on
  // its way. From 21 up the link runs dry between back-to-back frames,
  // because free_words trails the reads by about five words.
  localparam logic [5:0] FRAME_ROOM = 6'd18;

  // An open through frame is ended in its 192nd cycle in a row without a word,
  // the receiver's limit for the same case. The interface allows gaps of 32.
  localparam logic [7:0] GAP_LIMIT = 8'd192;

  logic [3:0]       request_q;
  logic [3:0][7:0]  length_q;
  logic [3:0][8:0]  tunnel_deficit;

  logic [1:0] turn;
  logic       visited;
  logic       sending;
  logic       thru_slot;
  logic       first_pending;
  logic       thru_in_frame;
  logic       thru_offer;
  logic       thru_first;
  logic       thru_gap;
  logic       source_stop;
  logic       dropping;
  logic       dropping_next;
  logic       drop_move;
  logic [7:0] gap_count;

  logic       at_thru;
  logic       choosing;
  logic [8:0] tunnel_credit;
  logic       tunnel_fits;
  logic       room;

  logic start_tunnel;
  logic start_thru;
  logic after_tunnel;
  logic advance;
  logic tunnel_move;
  logic thru_move;
  logic finish;
  logic sending_next;

  // request inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
      length_q  <= '0;
    end else begin
      request_q <= tx_request;
      length_q  <= tx_length;
    end
  end

  // source for the next frame
  // thru_slot tells whether the last frame started was a through frame. A
  // tunnel that fits but finds no room holds the turn, and a through frame
  // may still go ahead of it.
  assign thru_offer = thru_valid && !dropping;
  assign thru_first = thru_offer && !(thru_slot && (|request_q));
  assign at_thru    = sending ? thru_slot : thru_first;
  // In the first cycle after a tunnel frame, request_q still shows the request
  // that the grant took down, because the tunnel raises its next one in the
  // cycle after tx_last. The turn and the deficit wait out that cycle.
  assign choosing   = !sending && !thru_first && !after_tunnel;

  // tunnel under the turn
  assign tunnel_credit = visited ? tunnel_deficit[turn]
                                 : tunnel_deficit[turn] + 9'(drr_quantum);
  assign tunnel_fits   = ({1'b0, length_q[turn]} <= tunnel_credit);
  assign room          = (free_words >= FRAME_ROOM);

  // arbitration
  assign start_tunnel = choosing && request_q[turn] && tunnel_fits && room;
  assign start_thru   = !sending && thru_first;
  assign advance      = choosing && !(request_q[turn] && tunnel_fits);

  assign tunnel_move  = sending && !thru_slot && tx_valid[turn];
  assign thru_move    = sending && thru_slot && thru_valid && thru_ready;
  assign finish       = (tunnel_move && tx_last[turn]) || (thru_move && thru_last);
  assign sending_next = start_tunnel || start_thru || (sending && !finish && !source_stop);

  // source stop
  // Words that come after the stop belong to the cut frame, or to the first
  // frame of a neighbour that was reset. Both are dropped up to their last
  // word, and the end-to-end replay recovers them.
  assign thru_gap      = sending && thru_slot && !thru_valid;
  assign source_stop   = thru_gap && (gap_count == GAP_LIMIT - 8'd1);
  assign drop_move     = dropping && thru_valid && thru_ready;
  assign dropping_next = source_stop || (dropping && !(drop_move && thru_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count    <= '0;
      dropping     <= 1'b0;
      out_cut      <= 1'b0;
      thru_stopped <= 1'b0;
    end else begin
      gap_count    <= thru_gap ? gap_count + 8'd1 : 8'd0;
      dropping     <= dropping_next;
      out_cut      <= source_stop && thru_in_frame;
      thru_stopped <= source_stop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn         <= '0;
      visited      <= 1'b0;
      sending      <= 1'b0;
      thru_slot    <= 1'b0;
      after_tunnel <= 1'b0;
    end else begin
      sending      <= sending_next;
      after_tunnel <= finish && !thru_slot;
      if (start_tunnel || start_thru) begin
        thru_slot <= start_thru;
      end
      if (advance) begin
        turn    <= turn + 2'd1;
        visited <= 1'b0;
      end else if (choosing) begin
        visited <= 1'b1;
      end
    end
  end

  // deficit counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tunnel_deficit <= '0;
    end else if (choosing) begin
      if (!request_q[turn]) begin
        tunnel_deficit[turn] <= '0;
      end else if (start_tunnel) begin
        tunnel_deficit[turn] <= tunnel_credit - 9'(length_q[turn]);
      end else begin
        tunnel_deficit[turn] <= tunnel_credit;
      end
    end
  end

  // grant and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_grant      <= '0;
      thru_ready    <= 1'b0;
      first_pending <= 1'b0;
      thru_in_frame <= 1'b0;
      busy          <= 1'b0;
    end else begin
      tx_grant      <= start_tunnel ? 4'(1 << turn) : 4'd0;
      thru_ready    <= (sending_next && at_thru && framer_ready) || dropping_next;
      first_pending <= start_tunnel || (first_pending && !tunnel_move);
      if (thru_move) begin
        thru_in_frame <= !thru_last;
      end else if (source_stop) begin
        thru_in_frame <= 1'b0;
      end
      busy          <= sending_next || (|request_q) || thru_valid;
    end
  end

  // word to the framer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_last      <= 1'b0;
      out_start     <= 1'b0;
      out_needs_crc <= 1'b0;
    end else begin
      out_valid     <= tunnel_move || thru_move;
      out_last      <= thru_slot ? thru_last : tx_last[turn];
      out_start     <= thru_slot ? !thru_in_frame : first_pending;
      out_needs_crc <= !thru_slot;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= thru_slot ? thru_data : tx_data[turn];
  end

endmodule
