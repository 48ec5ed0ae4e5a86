// AHB-Lite register block on hclk. Reads and writes complete with no wait
// state, and read data is taken from each register's next value so that a read
// right behind a write returns the new contents. Configuration is copied to
// the core by a request/acknowledge handshake, and status and event counts come
// back through synchronisers and Gray-coded event counters. All crossings
// between hclk and one other clock share one pair of reset handshake halves.
// The registers and the event copies sit behind a clock gate of their own. The
// address phase, the first synchroniser stages and the handshake halves stay
// on the free hclk, and the gate opens for a data phase, a status change, a
// count on its way or a handshake clear.
module reg_block
  import istres_pkg::*;
(
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  // SEQ and NONSEQ are treated alike, and no register is wider than 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // core configuration, held between handshakes
  input  logic        core_clk,
  input  logic        clk_regs,
  input  logic        core_rst_n,
  input  logic        core_raw_rst_n,
  output logic        enable,
  output logic [5:0]  force_on,
  output logic [3:0]  far_hop,
  output logic [15:0] replay_timeout,
  output logic [7:0]  drr_quantum,
  output logic        config_wake,
  output logic [5:0]  reset_wake,

  // status and events from the core regions
  input  logic [3:0]  clk_tunnel,
  input  logic        clk_link,
  input  logic [3:0]  tunnel_up,
  input  logic        frame_sent,
  input  logic [3:0]  replay_started,
  input  logic        frame_received,
  input  logic        crc_error,
  input  logic        thru_truncated,
  input  logic        thru_stopped,
  input  logic        pcs_rx_locked,

  // proxies: events in, slot age limit out on utmi_clk
  input  logic        utmi_clk,
  input  logic        utmi_rst_n,
  input  logic        utmi_raw_rst_n,
  input  logic [3:0]  context_overflow,
  output logic [7:0]  slot_age
);

  localparam logic [31:0] ID_VALUE = 32'h4955_5452;

  localparam logic [3:0] INDEX_ID               = 4'd0;
  localparam logic [3:0] INDEX_CTRL             = 4'd1;
  localparam logic [3:0] INDEX_REPLAY_TIMEOUT   = 4'd2;
  localparam logic [3:0] INDEX_DRR_QUANTUM      = 4'd3;
  localparam logic [3:0] INDEX_STATUS           = 4'd4;
  localparam logic [3:0] INDEX_IRQ_STATUS       = 4'd5;
  localparam logic [3:0] INDEX_IRQ_ENABLE       = 4'd6;
  localparam logic [3:0] INDEX_TX_FRAMES        = 4'd7;
  localparam logic [3:0] INDEX_RX_FRAMES        = 4'd8;
  localparam logic [3:0] INDEX_CRC_ERRORS       = 4'd9;
  localparam logic [3:0] INDEX_REPLAYS          = 4'd10;
  localparam logic [3:0] INDEX_THRU_TRUNCATED   = 4'd11;
  localparam logic [3:0] INDEX_CONTEXT_OVERFLOW = 4'd12;
  localparam logic [3:0] INDEX_SLOT_AGE         = 4'd13;

  localparam int COUNTERS = 6;

  localparam logic [34:0] CONFIG_RESET = {1'b1, 6'd0, FAR_HOP_RESET, REPLAY_TIMEOUT_RESET, DRR_QUANTUM_RESET};

  // address phase
  logic       transfer;
  logic       bad_access;
  logic       good_read;
  logic       good_write;
  logic [3:0] index;

  assign transfer   = hsel & htrans[1] & hready;
  assign index      = haddr[5:2];
  assign bad_access = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | (haddr[11:6] != 6'd0)
                    | (index > INDEX_SLOT_AGE);
  assign good_read  = transfer & ~hwrite & ~bad_access;
  assign good_write = transfer & hwrite & ~bad_access;

  // data phase
  logic       transfer_q;
  logic       write_q;
  logic [3:0] write_index_q;

  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      transfer_q    <= 1'b0;
      write_q       <= 1'b0;
      write_index_q <= '0;
    end else begin
      transfer_q    <= transfer;
      write_q       <= good_write;
      write_index_q <= index;
    end
  end

  // An error takes two cycles, the first with hreadyout low.
  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      hresp     <= 1'b0;
      hreadyout <= 1'b1;
    end else if (transfer && bad_access) begin
      hresp     <= 1'b1;
      hreadyout <= 1'b0;
    end else begin
      hresp     <= ~hreadyout;
      hreadyout <= 1'b1;
    end
  end

  // register clock gate
  // Every flag is a register or the difference of two, so the enable is
  // settled early in the hclk cycle. One more edge after the last flag lets
  // irq follow a change of IRQ_STATUS or IRQ_ENABLE.
  logic clk_bus;
  logic status_change;
  logic event_seen;
  logic bus_flags;
  logic bus_held_q;
  logic bus_clear;
  logic count_wake;

  assign bus_flags = transfer_q | status_change | event_seen | count_wake | bus_clear;

  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      bus_held_q <= 1'b1;
    end else begin
      bus_held_q <= bus_flags;
    end
  end

  clock_gate u_cg_bus (
    .clk         (hclk),
    .enable      (bus_flags | bus_held_q),
    .test_enable (scan_en),
    .gated_clk   (clk_bus)
  );

  // status from the core and the PHY side
  logic [3:0] tunnel_up_synced;
  logic       locked_synced;
  logic [3:0] tunnel_up_q;
  logic       locked_q;

  cdc_sync #(
    .WIDTH (4)
  ) u_up_sync (
    .clk   (hclk),
    .rst_n (hreset_n),
    .d     (tunnel_up),
    .q     (tunnel_up_synced)
  );

  cdc_sync u_locked_sync (
    .clk   (hclk),
    .rst_n (hreset_n),
    .d     (pcs_rx_locked),
    .q     (locked_synced)
  );

  // The copies follow on the register clock, so a difference holds the gate
  // open until they have caught up.
  always_ff @(posedge clk_bus or negedge hreset_n) begin
    if (!hreset_n) begin
      tunnel_up_q <= '0;
      locked_q    <= 1'b0;
    end else begin
      tunnel_up_q <= tunnel_up_synced;
      locked_q    <= locked_synced;
    end
  end

  // reset handshakes, one pair for each other clock
  // The hclk halves clear the event copies on clk_bus, whose gate stays open
  // while either clears, so it passes the same edges as a free clock would.
  // The core half clears the event counters and the configuration copy in
  // all six regions, so it keeps a cleared flag per region and wakes those
  // that still owe a clear.
  logic       bus_core_clear;
  logic       bus_core_block;
  logic       bus_core_clearing;
  logic       bus_core_holding;
  logic       core_clear;
  logic       core_block;
  logic       core_clearing;
  logic       core_holding;
  logic       bus_utmi_clear;
  logic       bus_utmi_block;
  logic       bus_utmi_clearing;
  logic       bus_utmi_holding;
  logic       utmi_clear;
  logic       utmi_clearing;
  logic       utmi_holding;

  crossing_reset #(
    .LOCALS (2)
  ) u_bus_core_reset (
    .clk            (hclk),
    .local_clk      ({hclk, clk_bus}),
    .rst_n          (hreset_n),
    .peer_raw_rst_n (core_raw_rst_n),
    .clearing       (bus_core_clearing),
    .peer_clearing  (core_clearing),
    .holding        (bus_core_holding),
    .peer_holding   (core_holding),
    .clear          (bus_core_clear),
    .block          (bus_core_block),
    /* verilator lint_off PINCONNECTEMPTY */
    .peer_reset     (),
    .wake           ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  crossing_reset #(
    .LOCALS (6)
  ) u_core_reset (
    .clk            (core_clk),
    .local_clk      ({clk_regs, clk_link, clk_tunnel}),
    .rst_n          (core_rst_n),
    .peer_raw_rst_n (hreset_n),
    .clearing       (core_clearing),
    .peer_clearing  (bus_core_clearing),
    .holding        (core_holding),
    .peer_holding   (bus_core_holding),
    .clear          (core_clear),
    .block          (core_block),
    /* verilator lint_off PINCONNECTEMPTY */
    .peer_reset     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wake           (reset_wake)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  crossing_reset u_bus_utmi_reset (
    .clk            (hclk),
    .local_clk      (clk_bus),
    .rst_n          (hreset_n),
    .peer_raw_rst_n (utmi_raw_rst_n),
    .clearing       (bus_utmi_clearing),
    .peer_clearing  (utmi_clearing),
    .holding        (bus_utmi_holding),
    .peer_holding   (utmi_holding),
    .clear          (bus_utmi_clear),
    .block          (bus_utmi_block),
    .peer_reset     (),
    .wake           ()
  );

  crossing_reset u_utmi_reset (
    .clk            (utmi_clk),
    .local_clk      (utmi_clk),
    .rst_n          (utmi_rst_n),
    .peer_raw_rst_n (hreset_n),
    .clearing       (utmi_clearing),
    .peer_clearing  (bus_utmi_clearing),
    .holding        (utmi_holding),
    .peer_holding   (bus_utmi_holding),
    .clear          (utmi_clear),
    .block          (),
    .peer_reset     (),
    .wake           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign bus_clear = bus_core_clear | bus_utmi_clear;

  // event counts
  logic [3:0][2:0] replay_count;
  logic [3:0][2:0] overflow_count;
  logic [2:0]      sent_count;
  logic [2:0]      received_count;
  logic [2:0]      crc_count;
  logic [2:0]      truncated_count;
  logic [3:0]      replay_wake;
  logic [3:0]      overflow_wake;
  logic            sent_wake;
  logic            received_wake;
  logic            crc_wake;
  logic            truncated_wake;

  for (genvar tunnel = 0; tunnel < 4; tunnel++) begin : g_tunnel_events
    event_crossing u_replay (
      .src_clk      (clk_tunnel[tunnel]),
      .src_rst_n    (core_rst_n),
      .src_clear    (core_clear),
      .event_pulse  (replay_started[tunnel]),
      .dst_clk      (clk_bus),
      .dst_sync_clk (hclk),
      .dst_rst_n    (hreset_n),
      .dst_block    (bus_core_block),
      .count        (replay_count[tunnel]),
      .dst_wake     (replay_wake[tunnel])
    );

    event_crossing u_overflow (
      .src_clk      (utmi_clk),
      .src_rst_n    (utmi_rst_n),
      .src_clear    (utmi_clear),
      .event_pulse  (context_overflow[tunnel]),
      .dst_clk      (clk_bus),
      .dst_sync_clk (hclk),
      .dst_rst_n    (hreset_n),
      .dst_block    (bus_utmi_block),
      .count        (overflow_count[tunnel]),
      .dst_wake     (overflow_wake[tunnel])
    );
  end

  event_crossing u_sent (
    .src_clk      (clk_link),
    .src_rst_n    (core_rst_n),
    .src_clear    (core_clear),
    .event_pulse  (frame_sent),
    .dst_clk      (clk_bus),
    .dst_sync_clk (hclk),
    .dst_rst_n    (hreset_n),
    .dst_block    (bus_core_block),
    .count        (sent_count),
    .dst_wake     (sent_wake)
  );

  event_crossing u_received (
    .src_clk      (clk_link),
    .src_rst_n    (core_rst_n),
    .src_clear    (core_clear),
    .event_pulse  (frame_received),
    .dst_clk      (clk_bus),
    .dst_sync_clk (hclk),
    .dst_rst_n    (hreset_n),
    .dst_block    (bus_core_block),
    .count        (received_count),
    .dst_wake     (received_wake)
  );

  event_crossing u_crc (
    .src_clk      (clk_link),
    .src_rst_n    (core_rst_n),
    .src_clear    (core_clear),
    .event_pulse  (crc_error),
    .dst_clk      (clk_bus),
    .dst_sync_clk (hclk),
    .dst_rst_n    (hreset_n),
    .dst_block    (bus_core_block),
    .count        (crc_count),
    .dst_wake     (crc_wake)
  );

  // The receiver and the mux each end through frames. When both do so in the
  // same cycle, the second count waits one cycle.
  logic truncated_pending;
  logic truncated_event;

  assign truncated_event = thru_truncated | thru_stopped | truncated_pending;

  always_ff @(posedge clk_link or negedge core_rst_n) begin
    if (!core_rst_n) begin
      truncated_pending <= 1'b0;
    end else begin
      truncated_pending <= (thru_truncated & thru_stopped) | (truncated_pending & (thru_truncated | thru_stopped));
    end
  end

  event_crossing u_truncated (
    .src_clk      (clk_link),
    .src_rst_n    (core_rst_n),
    .src_clear    (core_clear),
    .event_pulse  (truncated_event),
    .dst_clk      (clk_bus),
    .dst_sync_clk (hclk),
    .dst_rst_n    (hreset_n),
    .dst_block    (bus_core_block),
    .count        (truncated_count),
    .dst_wake     (truncated_wake)
  );

  assign count_wake = |{replay_wake, overflow_wake, sent_wake, received_wake, crc_wake, truncated_wake};

  // counter increments, in register order
  logic [COUNTERS-1:0][4:0] increment;

  assign increment[0] = 5'(sent_count);
  assign increment[1] = 5'(received_count);
  assign increment[2] = 5'(crc_count);
  assign increment[3] = 5'(replay_count[0]) + 5'(replay_count[1]) + 5'(replay_count[2]) + 5'(replay_count[3]);
  assign increment[4] = 5'(truncated_count);
  assign increment[5] = 5'(overflow_count[0]) + 5'(overflow_count[1]) + 5'(overflow_count[2])
                      + 5'(overflow_count[3]);

  // register next values
  logic                      ctrl_write;
  logic                      enable_q;
  logic                      enable_next;
  logic [5:0]                force_on_q;
  logic [5:0]                force_on_next;
  logic [3:0]                far_hop_q;
  logic [3:0]                far_hop_next;
  logic [15:0]               replay_timeout_q;
  logic [15:0]               replay_timeout_next;
  logic [7:0]                drr_quantum_q;
  logic [7:0]                drr_quantum_next;
  logic [7:0]                slot_age_q;
  logic [7:0]                slot_age_next;
  logic [5:0]                irq_set;
  logic [5:0]                irq_clear;
  logic [5:0]                irq_status_q;
  logic [5:0]                irq_status_next;
  logic [5:0]                irq_enable_q;
  logic [5:0]                irq_enable_next;
  logic [COUNTERS-1:0][31:0] counter_q;
  logic [COUNTERS-1:0][31:0] counter_next;

  assign ctrl_write          = write_q & (write_index_q == INDEX_CTRL);
  assign enable_next         = ctrl_write ? hwdata[0] : enable_q;
  assign force_on_next       = ctrl_write ? hwdata[13:8] : force_on_q;
  assign far_hop_next        = ctrl_write ? hwdata[19:16] : far_hop_q;
  assign replay_timeout_next = (write_q & (write_index_q == INDEX_REPLAY_TIMEOUT)) ? hwdata[15:0]
                                                                                  : replay_timeout_q;
  assign drr_quantum_next    = (write_q & (write_index_q == INDEX_DRR_QUANTUM)) ? hwdata[7:0]
                                                                                : drr_quantum_q;
  assign irq_enable_next     = (write_q & (write_index_q == INDEX_IRQ_ENABLE)) ? hwdata[5:0]
                                                                               : irq_enable_q;
  assign slot_age_next       = (write_q & (write_index_q == INDEX_SLOT_AGE)) ? hwdata[7:0]
                                                                             : slot_age_q;

  assign status_change = irq_set[0] | irq_set[1];
  assign event_seen    = |{sent_count, received_count, crc_count, truncated_count, replay_count, overflow_count};

  assign irq_set[0] = locked_synced ^ locked_q;
  assign irq_set[1] = |(tunnel_up_synced ^ tunnel_up_q);
  assign irq_set[2] = |crc_count;
  assign irq_set[3] = |truncated_count;
  assign irq_set[4] = |increment[3];
  assign irq_set[5] = |increment[5];

  // A bit set by hardware in the cycle of its clear stays set.
  assign irq_clear       = (write_q & (write_index_q == INDEX_IRQ_STATUS)) ? hwdata[5:0] : 6'd0;
  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;

  // A write clears a counter, and the events of that cycle still count.
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counters
    logic cleared;

    assign cleared = write_q & (write_index_q == INDEX_TX_FRAMES + 4'(counter));
    assign counter_next[counter] = (cleared ? 32'd0 : counter_q[counter]) + 32'(increment[counter]);
  end

  always_ff @(posedge clk_bus or negedge hreset_n) begin
    if (!hreset_n) begin
      enable_q         <= CONFIG_RESET[34];
      force_on_q       <= '0;
      far_hop_q        <= FAR_HOP_RESET;
      replay_timeout_q <= REPLAY_TIMEOUT_RESET;
      drr_quantum_q    <= DRR_QUANTUM_RESET;
      slot_age_q       <= SLOT_AGE_RESET;
      irq_status_q     <= '0;
      irq_enable_q     <= '0;
      counter_q        <= '0;
      irq              <= 1'b0;
    end else begin
      enable_q         <= enable_next;
      force_on_q       <= force_on_next;
      far_hop_q        <= far_hop_next;
      replay_timeout_q <= replay_timeout_next;
      drr_quantum_q    <= drr_quantum_next;
      slot_age_q       <= slot_age_next;
      irq_status_q     <= irq_status_next;
      irq_enable_q     <= irq_enable_next;
      counter_q        <= counter_next;
      irq              <= |(irq_status_q & irq_enable_q);
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    unique case (index)
      INDEX_ID:               read_value = ID_VALUE;
      INDEX_CTRL:             read_value = {12'd0, far_hop_next, 2'd0, force_on_next, 7'd0, enable_next};
      INDEX_REPLAY_TIMEOUT:   read_value = {16'd0, replay_timeout_next};
      INDEX_DRR_QUANTUM:      read_value = {24'd0, drr_quantum_next};
      INDEX_STATUS:           read_value = {23'd0, locked_synced, 4'd0, tunnel_up_synced};
      INDEX_IRQ_STATUS:       read_value = {26'd0, irq_status_next};
      INDEX_IRQ_ENABLE:       read_value = {26'd0, irq_enable_next};
      INDEX_TX_FRAMES:        read_value = counter_next[0];
      INDEX_RX_FRAMES:        read_value = counter_next[1];
      INDEX_CRC_ERRORS:       read_value = counter_next[2];
      INDEX_REPLAYS:          read_value = counter_next[3];
      INDEX_THRU_TRUNCATED:   read_value = counter_next[4];
      INDEX_CONTEXT_OVERFLOW: read_value = counter_next[5];
      INDEX_SLOT_AGE:         read_value = {24'd0, slot_age_next};
      default:                read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      hrdata <= '0;
    end else if (good_read) begin
      hrdata <= read_value;
    end
  end

  // configuration to the core
  logic [34:0] core_config;

  handshake_sync #(
    .WIDTH       (35),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config (
    .src_clk      (hclk),
    .src_rst_n    (hreset_n),
    .src_clear    (bus_core_clear),
    .src_block    (bus_core_block),
    .src_data     ({enable_q, force_on_q, far_hop_q, replay_timeout_q, drr_quantum_q}),
    .dst_clk      (clk_regs),
    .dst_sync_clk (core_clk),
    .dst_rst_n    (core_rst_n),
    .dst_clear    (core_clear),
    .dst_block    (core_block),
    .dst_data     (core_config),
    .dst_wake     (config_wake)
  );

  // slot age limit to the proxies
  // The field is quasi-static: software writes it only while ENABLE is 0, so
  // each bit crosses on its own through two stages.
  cdc_sync #(
    .WIDTH (8)
  ) u_slot_age_sync (
    .clk   (utmi_clk),
    .rst_n (utmi_rst_n),
    .d     (slot_age_q),
    .q     (slot_age)
  );

  assign enable         = core_config[34];
  assign force_on       = core_config[33:28];
  assign far_hop        = core_config[27:24];
  assign replay_timeout = core_config[23:8];
  assign drr_quantum    = core_config[7:0];

endmodule
