// On the core side the framer runs CRC-32 over each tunnel frame from the
// packet mux, appends the CRC word, and writes {start flag, word} into the
// transmit FIFO. A through frame that the mux cuts short ends with the
// complement of the correct CRC instead. On link_tx_clk it reads the FIFO and
// puts a start word ahead of every frame and idle words between frames onto
// the PCS.
module framer
  import istres_pkg::*;
(
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        link_tx_clk,
  input  logic        link_tx_rst_n,
  input  logic        core_raw_rst_n,
  input  logic        link_tx_raw_rst_n,
  input  logic        scan_en,

  input  logic        out_valid,
  input  logic [31:0] out_data,
  input  logic        out_last,
  input  logic        out_start,
  input  logic        out_needs_crc,
  input  logic        out_cut,
  output logic [5:0]  free_words,
  output logic        framer_ready,

  output logic [31:0] pcs_tx_data,
  output logic [3:0]  pcs_tx_ctrl,

  output logic        busy,
  output logic        reset_wake,
  output logic        frame_sent
);

  // The mux may have three through words on their way when it sees ready, so
  // we keep four entries back.
  localparam logic [5:0] THRU_ROOM = 6'd4;

  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        crc_owed;

  logic        fifo_wr_valid;
  logic        fifo_write;
  logic        fifo_blocked;
  logic [32:0] fifo_wr_data;
  logic        fifo_rd_valid;
  logic [32:0] fifo_rd_data;
  logic        fifo_rd_ready;

  logic        frame_end;
  logic        frame_open;
  logic        discarding;

  logic        start_sent;
  logic        send_start;

  // CRC over header and payload
  crc32_word u_crc (
    .crc_in  (out_start ? 32'hFFFF_FFFF : crc),
    .data    (out_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (out_valid) begin
      crc <= crc_next;
    end
  end

  // The packet mux leaves the cycle after a tunnel frame's last word empty,
  // and the CRC word is written in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_owed   <= 1'b0;
      busy       <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      crc_owed   <= out_valid && out_last && out_needs_crc;
      busy       <= out_valid || crc_owed || out_cut;
      frame_sent <= (out_valid && out_last && !out_needs_crc) || crc_owed || out_cut;
    end
  end

  // A cut comes at least 192 cycles after the last word that went out, so it
  // never meets a word or a CRC word in the same cycle.
  assign fifo_wr_valid = out_valid || crc_owed || out_cut;
  assign fifo_wr_data  = (crc_owed || out_cut) ? {1'b0, crc ^ {32{crc_owed}}} : {out_start, out_data};
  assign framer_ready  = (free_words >= THRU_ROOM);

  // frame cut by the FIFO's reset handshake
  // The FIFO drops only the words that come while it is blocked. We drop the
  // rest of that frame too, up to its last word or CRC word, because after the
  // handshake it would go out without its start word.
  assign frame_end  = (out_valid && out_last && !out_needs_crc) || crc_owed || out_cut;
  assign fifo_write = fifo_wr_valid && !discarding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      discarding <= 1'b0;
    end else begin
      frame_open <= (frame_open || out_valid) && !frame_end;
      discarding <= (discarding || (fifo_blocked && (frame_open || fifo_wr_valid))) && !frame_end;
    end
  end

  // No row gates yet: the words are written in the u_cg_link region, which
  // is shut in idle, so they would lower only the full-load power.
  transmit_fifo #(
    .ROW_GATES (1'b0)
  ) u_transmit_fifo (
    .test_enable   (scan_en),
    .wr_clk        (clk),
    .wr_sync_clk   (clk_free),
    .wr_rst_n      (rst_n),
    .wr_peer_rst_n (link_tx_raw_rst_n),
    .wr_valid      (fifo_write),
    .wr_data       (fifo_wr_data),
    .wr_free       (free_words),
    .wr_blocked    (fifo_blocked),
    .wr_reset_wake (reset_wake),
    .rd_clk        (link_tx_clk),
    .rd_rst_n      (link_tx_rst_n),
    .rd_peer_rst_n (core_raw_rst_n),
    .rd_valid      (fifo_rd_valid),
    .rd_data       (fifo_rd_data),
    .rd_ready      (fifo_rd_ready)
  );

  // PCS transmit
  assign send_start    = fifo_rd_valid && fifo_rd_data[32] && !start_sent;
  assign fifo_rd_ready = !send_start;

  always_ff @(posedge link_tx_clk or negedge link_tx_rst_n) begin
    if (!link_tx_rst_n) begin
      start_sent  <= 1'b0;
      pcs_tx_data <= PCS_IDLE_WORD;
      pcs_tx_ctrl <= PCS_CTRL_K0;
    end else begin
      start_sent <= send_start;
      if (send_start) begin
        pcs_tx_data <= PCS_START_WORD;
        pcs_tx_ctrl <= PCS_CTRL_K0;
      end else if (fifo_rd_valid) begin
        pcs_tx_data <= fifo_rd_data[31:0];
        pcs_tx_ctrl <= 4'b0000;
      end else begin
        pcs_tx_data <= PCS_IDLE_WORD;
        pcs_tx_ctrl <= PCS_CTRL_K0;
      end
    end
  end

endmodule
