// Receive word alignment. The lane of the single control character in idle
// and start words gives the byte rotation, and two equal rotations in a row
// lock it. Aligned words are then sorted: idle words are dropped, a start word
// marks the next frame word, and any other control word becomes an error entry.
module pcs_aligner
  import istres_pkg::*;
(
  input  logic        link_rx_clk,
  input  logic        link_rx_rst_n,

  input  logic [31:0] pcs_rx_data,
  input  logic [3:0]  pcs_rx_ctrl,
  input  logic        pcs_rx_valid,
  input  logic        pcs_rx_locked,

  output logic        entry_valid,
  output logic [33:0] entry
);

  localparam logic [7:0] IDLE_CHAR = PCS_IDLE_WORD[7:0];

  logic        locked;
  logic        locked_delayed;
  logic        lock_lost;

  logic [31:0] raw_data;
  logic [3:0]  raw_ctrl;
  logic        raw_valid;

  logic        candidate;
  logic [1:0]  candidate_lane;
  logic [1:0]  last_lane;
  logic        last_lane_valid;
  logic [1:0]  rotation;
  logic        aligned;

  logic [31:0] previous_data;
  logic [3:0]  previous_ctrl;
  logic        previous_valid;
  logic [31:0] rotated_data;
  logic [3:0]  rotated_ctrl;

  logic [31:0] word;
  logic [3:0]  word_ctrl;
  logic        word_valid;
  logic        start_pending;
  logic        is_data;
  logic        is_start;
  logic        is_idle;

  cdc_sync u_locked_sync (
    .clk   (link_rx_clk),
    .rst_n (link_rx_rst_n),
    .d     (pcs_rx_locked),
    .q     (locked)
  );

  // input registers
  always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
    if (!link_rx_rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= pcs_rx_valid;
    end
  end

  always_ff @(posedge link_rx_clk) begin
    raw_data <= pcs_rx_data;
    raw_ctrl <= pcs_rx_ctrl;
  end

  // control character lane
  always_comb begin
    candidate      = 1'b0;
    candidate_lane = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (raw_ctrl == (PCS_CTRL_K0 << lane) &&
          (raw_data[8*lane +: 8] == IDLE_CHAR || raw_data[8*lane +: 8] == PCS_SOF_BYTE)) begin
        candidate      = 1'b1;
        candidate_lane = 2'(lane);
      end
    end
  end

  // rotation lock
  always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
    if (!link_rx_rst_n) begin
      last_lane       <= '0;
      last_lane_valid <= 1'b0;
      rotation        <= '0;
      aligned         <= 1'b0;
      previous_valid  <= 1'b0;
    end else if (!locked) begin
      last_lane_valid <= 1'b0;
      aligned         <= 1'b0;
      previous_valid  <= 1'b0;
    end else if (raw_valid) begin
      previous_valid <= 1'b1;
      if (candidate) begin
        last_lane       <= candidate_lane;
        last_lane_valid <= 1'b1;
        if (last_lane_valid && last_lane == candidate_lane) begin
          rotation <= candidate_lane;
          aligned  <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge link_rx_clk) begin
    if (raw_valid) begin
      previous_data <= raw_data;
      previous_ctrl <= raw_ctrl;
    end
  end

  // Lane 0 of the aligned word is lane `rotation` of the older word, so the
  // aligned word is complete only once the next word has arrived.
  assign rotated_data = 32'({raw_data, previous_data} >> (8 * rotation));
  assign rotated_ctrl = 4'({raw_ctrl, previous_ctrl} >> rotation);

  always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
    if (!link_rx_rst_n) begin
      word_valid     <= 1'b0;
      locked_delayed <= 1'b0;
      lock_lost      <= 1'b0;
    end else begin
      word_valid     <= raw_valid && previous_valid && aligned && locked;
      locked_delayed <= locked;
      lock_lost      <= locked_delayed && !locked;
    end
  end

  always_ff @(posedge link_rx_clk) begin
    word      <= rotated_data;
    word_ctrl <= rotated_ctrl;
  end

  // word sorting
  assign is_data  = (word_ctrl == 4'b0000);
  assign is_start = (word_ctrl == PCS_CTRL_K0) && (word[7:0] == PCS_SOF_BYTE);
  assign is_idle  = (word_ctrl == PCS_CTRL_K0) && (word[7:0] == IDLE_CHAR);

  always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
    if (!link_rx_rst_n) begin
      start_pending <= 1'b0;
    end else if (!locked) begin
      start_pending <= 1'b0;
    end else if (word_valid) begin
      start_pending <= is_start || (start_pending && is_idle);
    end
  end

  // A loss of lock closes any open frame with an error entry. It comes one
  // cycle after the last word entry, so the two never meet.
  assign entry_valid = lock_lost || (word_valid && !is_start && !is_idle);
  assign entry       = {word_valid && is_data && start_pending, lock_lost || !is_data, word};

endmodule
