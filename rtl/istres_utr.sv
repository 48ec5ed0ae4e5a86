module istres_utr #(
  parameter int EP_CONTEXTS = 8
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        link_tx_clk,
  input  logic        link_rx_clk,
  input  logic        utmi_clk,
  input  logic        hclk,
  input  logic        core_rst_n,
  input  logic        link_tx_rst_n,
  input  logic        link_rx_rst_n,
  input  logic        utmi_rst_n,
  input  logic        hreset_n,

  // SerDes PCS, east
  output logic [31:0] pcs_tx_data,
  output logic [3:0]  pcs_tx_ctrl,
  input  logic [31:0] pcs_rx_data,
  input  logic [3:0]  pcs_rx_ctrl,
  input  logic        pcs_rx_valid,
  input  logic        pcs_rx_locked,

  // through port, west
  input  logic [31:0] thru_in_data,
  input  logic        thru_in_last,
  input  logic        thru_in_valid,
  output logic        thru_in_ready,
  output logic [31:0] thru_out_data,
  output logic        thru_out_last,
  output logic        thru_out_valid,
  input  logic        thru_out_ready,

  // UTMI+ port 0, south
  output logic [7:0]  utmi0_tx_data,
  output logic        utmi0_tx_valid,
  input  logic        utmi0_tx_ready,
  input  logic [7:0]  utmi0_rx_data,
  input  logic        utmi0_rx_valid,
  input  logic        utmi0_rx_active,
  input  logic        utmi0_rx_error,
  input  logic [1:0]  utmi0_line_state,
  output logic [1:0]  utmi0_op_mode,
  output logic [1:0]  utmi0_xcvr_select,
  output logic        utmi0_term_select,
  output logic        utmi0_suspend_m,

  // UTMI+ port 1
  output logic [7:0]  utmi1_tx_data,
  output logic        utmi1_tx_valid,
  input  logic        utmi1_tx_ready,
  input  logic [7:0]  utmi1_rx_data,
  input  logic        utmi1_rx_valid,
  input  logic        utmi1_rx_active,
  input  logic        utmi1_rx_error,
  input  logic [1:0]  utmi1_line_state,
  output logic [1:0]  utmi1_op_mode,
  output logic [1:0]  utmi1_xcvr_select,
  output logic        utmi1_term_select,
  output logic        utmi1_suspend_m,

  // UTMI+ port 2
  output logic [7:0]  utmi2_tx_data,
  output logic        utmi2_tx_valid,
  input  logic        utmi2_tx_ready,
  input  logic [7:0]  utmi2_rx_data,
  input  logic        utmi2_rx_valid,
  input  logic        utmi2_rx_active,
  input  logic        utmi2_rx_error,
  input  logic [1:0]  utmi2_line_state,
  output logic [1:0]  utmi2_op_mode,
  output logic [1:0]  utmi2_xcvr_select,
  output logic        utmi2_term_select,
  output logic        utmi2_suspend_m,

  // UTMI+ port 3
  output logic [7:0]  utmi3_tx_data,
  output logic        utmi3_tx_valid,
  input  logic        utmi3_tx_ready,
  input  logic [7:0]  utmi3_rx_data,
  input  logic        utmi3_rx_valid,
  input  logic        utmi3_rx_active,
  input  logic        utmi3_rx_error,
  input  logic [1:0]  utmi3_line_state,
  output logic [1:0]  utmi3_op_mode,
  output logic [1:0]  utmi3_xcvr_select,
  output logic        utmi3_term_select,
  output logic        utmi3_suspend_m,

  // AHB-Lite, north
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  import istres_pkg::*;

  // Row gates on the notice FIFOs lower only the full-load power, since the
  // tunnel regions are shut in idle, but the floorplan needs their area.
  localparam bit NOTICE_ROW_GATES = 1'b1;

  // resets
  // Each domain has its own reset synchroniser, and hclk takes hreset_n
  // directly. The crossings see the other domain's raw reset only as a
  // synchronised level (crossing_reset).
  logic       core_rst_sync_n;
  logic       utmi_rst_sync_n;
  logic       link_tx_rst_sync_n;
  logic       link_rx_rst_sync_n;
  logic [3:0] tunnel_in_reset;
  logic [3:0] proxy_in_reset;

  reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_reset_utmi (
    .clk       (utmi_clk),
    .rst_n_in  (utmi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (utmi_rst_sync_n)
  );

  reset_sync u_reset_link_tx (
    .clk       (link_tx_clk),
    .rst_n_in  (link_tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_tx_rst_sync_n)
  );

  reset_sync u_reset_link_rx (
    .clk       (link_rx_clk),
    .rst_n_in  (link_rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rx_rst_sync_n)
  );

  // clocks and gate control
  // clk_proxy is the gated clock of each proxy. The utmi_clk sides of its
  // slice's FIFOs and port B of its prefetch macro run on it, and only their
  // synchronisers and the slices' reset handshake flags stay on utmi_clk.
  // The handshake's clear reaches the proxy as tunnel_in_reset, which opens
  // the gate, so the slice's pointers are cleared on clk_proxy.
  logic [3:0]       clk_proxy;
  logic [3:0]       clk_tunnel;
  logic             clk_link;
  logic             clk_regs;
  logic             link_on_next;
  logic             regs_stays_on;
  logic [3:0]       tunnel_busy;
  logic [3:0]       tunnel_wake;
  logic             link_busy;
  logic             link_wake;
  logic             regs_busy;
  logic             regs_wake;
  logic             link_up;
  logic             config_wake;
  logic [5:0]       force_on;

  // per-port crossings and memories
  logic [3:0]       ingress_wr_valid;
  logic [3:0][32:0] ingress_wr_data;
  logic [3:0]       ingress_wr_ready;
  logic [3:0]       ingress_rd_valid;
  logic [3:0][32:0] ingress_rd_data;
  logic [3:0]       ingress_rd_ready;
  logic [3:0]       ingress_wake;
  logic [3:0]       notice_wr_valid;
  logic [3:0][NOTICE_WIDTH-1:0] notice_wr_data;
  logic [3:0]       notice_wr_ready;
  logic [3:0]       notice_rd_valid;
  logic [3:0][NOTICE_WIDTH-1:0] notice_rd_data;
  logic [3:0]       notice_rd_ready;
  logic [3:0]       free_wr_valid;
  logic [3:0][1:0]  free_wr_slot;
  logic [3:0]       free_wr_ready;
  logic [3:0]       free_rd_valid;
  logic [3:0][1:0]  free_rd_slot;
  logic [3:0]       free_rd_ready;
  logic [3:0]       free_wake;
  logic             slice_utmi_clearing;
  logic             slice_utmi_holding;
  logic             slice_utmi_clear;
  logic             slice_utmi_block;
  logic             slice_utmi_peer_reset;
  logic             slice_core_clearing;
  logic             slice_core_holding;
  logic             slice_core_clear;
  logic             slice_core_block;
  logic             slice_core_peer_reset;
  logic [3:0]       utmi_clear;
  logic [3:0]       utmi_block;
  logic [3:0]       core_clear;
  logic [3:0]       core_block;
  logic [3:0]       core_reset_wake;
  logic [5:0]       reg_reset_wake;
  logic [3:0]       retx_enable;
  logic [3:0]       retx_write;
  logic [3:0][8:0]  retx_addr;
  logic [3:0][31:0] retx_wdata;
  logic [3:0][31:0] retx_rdata;
  logic [3:0]       pref_write;
  logic [3:0][8:0]  pref_addr;
  logic [3:0][31:0] pref_wdata;
  logic [3:0]       pref_read;
  logic [3:0][8:0]  pref_read_addr;
  logic [3:0][31:0] pref_rdata;
  logic [3:0]       context_overflow;
  logic [7:0]       slot_age;

  // tunnels to the mux, receiver to the tunnels
  logic [3:0]       tx_request;
  logic [3:0][7:0]  tx_length;
  logic [3:0]       tx_grant;
  logic [3:0]       tx_valid;
  logic [3:0][31:0] tx_data;
  logic [3:0]       tx_last;
  logic             rx_valid;
  logic [31:0]      rx_data;
  logic             rx_first;
  logic [1:0]       rx_tunnel;
  logic             rx_end;
  logic             rx_crc_ok;
  logic [3:0]       rx_wake;
  logic [3:0]       tunnel_up;
  logic [3:0]       replay_started;
  logic             enable;
  logic [3:0]       far_hop;
  logic [15:0]      replay_timeout;
  logic [7:0]       drr_quantum;

  // link unit and through path
  logic             mux_busy;
  logic             framer_busy;
  logic             receiver_busy;
  logic             receiver_link_wake;
  logic             framer_reset_wake;
  logic             thru_wake;
  logic             out_valid;
  logic [31:0]      out_data;
  logic             out_last;
  logic             out_start;
  logic             out_needs_crc;
  logic [5:0]       free_words;
  logic             framer_ready;
  logic             frame_sent;
  logic             mux_thru_valid;
  logic [31:0]      mux_thru_data;
  logic             mux_thru_last;
  logic             mux_thru_ready;
  logic             rx_thru_valid;
  logic [31:0]      rx_thru_data;
  logic             rx_thru_last;
  logic             rx_thru_ready;
  logic             frame_received;
  logic             crc_error;
  logic             thru_truncated;
  logic             thru_stopped;
  logic             out_cut;

  // port slice crossing resets
  // Every ingress, notice and slot-free FIFO crosses between utmi_clk and
  // core_clk, so the four slices share one pair, with a cleared flag for the
  // gated clock of each proxy and each tunnel.
  crossing_reset #(
    .LOCALS (4)
  ) u_slice_utmi_reset (
    .clk            (utmi_clk),
    .local_clk      (clk_proxy),
    .rst_n          (utmi_rst_sync_n),
    .peer_raw_rst_n (core_rst_n),
    .clearing       (slice_utmi_clearing),
    .peer_clearing  (slice_core_clearing),
    .holding        (slice_utmi_holding),
    .peer_holding   (slice_core_holding),
    .clear          (slice_utmi_clear),
    .block          (slice_utmi_block),
    .peer_reset     (slice_utmi_peer_reset),
    /* verilator lint_off PINCONNECTEMPTY */
    .wake           ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  crossing_reset #(
    .LOCALS (4)
  ) u_slice_core_reset (
    .clk            (core_clk),
    .local_clk      (clk_tunnel),
    .rst_n          (core_rst_sync_n),
    .peer_raw_rst_n (utmi_rst_n),
    .clearing       (slice_core_clearing),
    .peer_clearing  (slice_utmi_clearing),
    .holding        (slice_core_holding),
    .peer_holding   (slice_utmi_holding),
    .clear          (slice_core_clear),
    .block          (slice_core_block),
    .peer_reset     (slice_core_peer_reset),
    .wake           (core_reset_wake)
  );

  assign utmi_clear      = {4{slice_utmi_clear}};
  assign utmi_block      = {4{slice_utmi_block}};
  assign tunnel_in_reset = {4{slice_utmi_peer_reset}};
  assign core_clear      = {4{slice_core_clear}};
  assign core_block      = {4{slice_core_block}};
  assign proxy_in_reset  = {4{slice_core_peer_reset}};

  // port 0
  port_proxy #(
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_proxy0 (
    .clk              (utmi_clk),
    .rst_n            (utmi_rst_sync_n),
    .scan_en          (scan_en),
    .tunnel_in_reset  (tunnel_in_reset[0]),
    .slot_age         (slot_age),
    .clk_gated        (clk_proxy[0]),
    .tx_data          (utmi0_tx_data),
    .tx_valid         (utmi0_tx_valid),
    .tx_ready         (utmi0_tx_ready),
    .rx_data          (utmi0_rx_data),
    .rx_valid         (utmi0_rx_valid),
    .rx_active        (utmi0_rx_active),
    .rx_error         (utmi0_rx_error),
    .line_state       (utmi0_line_state),
    .op_mode          (utmi0_op_mode),
    .xcvr_select      (utmi0_xcvr_select),
    .term_select      (utmi0_term_select),
    .suspend_m        (utmi0_suspend_m),
    .ingress_valid    (ingress_wr_valid[0]),
    .ingress_data     (ingress_wr_data[0][31:0]),
    .ingress_last     (ingress_wr_data[0][32]),
    .ingress_ready    (ingress_wr_ready[0]),
    .notice_valid     (notice_rd_valid[0]),
    .notice_data      (notice_rd_data[0]),
    .notice_ready     (notice_rd_ready[0]),
    .free_valid       (free_wr_valid[0]),
    .free_slot        (free_wr_slot[0]),
    .free_ready       (free_wr_ready[0]),
    .pref_read        (pref_read[0]),
    .pref_addr        (pref_read_addr[0]),
    .pref_rdata       (pref_rdata[0]),
    .context_overflow (context_overflow[0])
  );

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (5),
    .ROW_GATES  (1'b1)
  ) u_ingress_fifo0 (
    .test_enable   (scan_en),
    .wr_clk        (clk_proxy[0]),
    .wr_sync_clk   (utmi_clk),
    .wr_rst_n      (utmi_rst_sync_n),
    .wr_clear      (utmi_clear[0]),
    .wr_block      (utmi_block[0]),
    .wr_valid      (ingress_wr_valid[0]),
    .wr_data       (ingress_wr_data[0]),
    .wr_ready      (ingress_wr_ready[0]),
    .rd_clk        (clk_tunnel[0]),
    .rd_sync_clk   (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_clear      (core_clear[0]),
    .rd_block      (core_block[0]),
    .rd_reset_wake (core_reset_wake[0]),
    .rd_valid      (ingress_rd_valid[0]),
    .rd_data       (ingress_rd_data[0]),
    .rd_ready      (ingress_rd_ready[0]),
    .rd_wake       (ingress_wake[0])
  );

  async_fifo #(
    .WIDTH      (NOTICE_WIDTH),
    .DEPTH_LOG2 (2),
    .ROW_GATES  (NOTICE_ROW_GATES)
  ) u_notice_fifo0 (
    .test_enable   (scan_en),
    .wr_clk        (clk_tunnel[0]),
    .wr_sync_clk   (core_clk),
    .wr_rst_n      (core_rst_sync_n),
    .wr_clear      (core_clear[0]),
    .wr_block      (core_block[0]),
    .wr_valid      (notice_wr_valid[0]),
    .wr_data       (notice_wr_data[0]),
    .wr_ready      (notice_wr_ready[0]),
    .rd_clk        (clk_proxy[0]),
    .rd_sync_clk   (utmi_clk),
    .rd_rst_n      (utmi_rst_sync_n),
    .rd_clear      (utmi_clear[0]),
    .rd_block      (utmi_block[0]),
    .rd_reset_wake (1'b0),
    .rd_valid      (notice_rd_valid[0]),
    .rd_data       (notice_rd_data[0]),
    .rd_ready      (notice_rd_ready[0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_wake       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  async_fifo #(
    .WIDTH      (2),
    .DEPTH_LOG2 (2),
    .ROW_GATES  (1'b1)
  ) u_free_fifo0 (
    .test_enable   (scan_en),
    .wr_clk        (clk_proxy[0]),
    .wr_sync_clk   (utmi_clk),
    .wr_rst_n      (utmi_rst_sync_n),
    .wr_clear      (utmi_clear[0]),
    .wr_block      (utmi_block[0]),
    .wr_valid      (free_wr_valid[0]),
    .wr_data       (free_wr_slot[0]),
    .wr_ready      (free_wr_ready[0]),
    .rd_clk        (clk_tunnel[0]),
    .rd_sync_clk   (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_clear      (core_clear[0]),
    .rd_block      (core_block[0]),
    .rd_reset_wake (core_reset_wake[0]),
    .rd_valid      (free_rd_valid[0]),
    .rd_data       (free_rd_slot[0]),
    .rd_ready      (free_rd_ready[0]),
    .rd_wake       (free_wake[0])
  );

  tunnel #(
    .TUNNEL      (0),
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_tunnel0 (
    .clk               (clk_tunnel[0]),
    .rst_n             (core_rst_sync_n),
    .in_valid          (ingress_rd_valid[0]),
    .in_data           (ingress_rd_data[0][31:0]),
    .in_last           (ingress_rd_data[0][32]),
    .in_ready          (ingress_rd_ready[0]),
    .free_valid        (free_rd_valid[0]),
    .free_slot         (free_rd_slot[0]),
    .free_ready        (free_rd_ready[0]),
    .notice_valid      (notice_wr_valid[0]),
    .notice_data       (notice_wr_data[0]),
    .notice_ready      (notice_wr_ready[0]),
    .retx_enable       (retx_enable[0]),
    .retx_write        (retx_write[0]),
    .retx_addr         (retx_addr[0]),
    .retx_wdata        (retx_wdata[0]),
    .retx_rdata        (retx_rdata[0]),
    .pref_write        (pref_write[0]),
    .pref_addr         (pref_addr[0]),
    .pref_wdata        (pref_wdata[0]),
    .tx_request        (tx_request[0]),
    .tx_length         (tx_length[0]),
    .tx_grant          (tx_grant[0]),
    .tx_valid          (tx_valid[0]),
    .tx_data           (tx_data[0]),
    .tx_last           (tx_last[0]),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_first          (rx_first),
    .rx_tunnel         (rx_tunnel),
    .rx_end            (rx_end),
    .rx_crc_ok         (rx_crc_ok),
    .replay_timeout    (replay_timeout),
    .enable            (enable),
    .far_hop           (far_hop),
    .link_up           (link_up),
    .proxy_in_reset    (proxy_in_reset[0]),
    .busy              (tunnel_busy[0]),
    .up                (tunnel_up[0]),
    .replay_started    (replay_started[0])
  );

  sram_sp_512x32 u_retx_buf0 (
    .clk    (clk_tunnel[0]),
    .enable (retx_enable[0]),
    .write  (retx_write[0]),
    .addr   (retx_addr[0]),
    .wdata  (retx_wdata[0]),
    .rdata  (retx_rdata[0])
  );

  sram_tp_512x32 u_prefetch_buf0 (
    .clk_a   (clk_tunnel[0]),
    .write_a (pref_write[0]),
    .addr_a  (pref_addr[0]),
    .wdata_a (pref_wdata[0]),
    .clk_b   (clk_proxy[0]),
    .read_b  (pref_read[0]),
    .addr_b  (pref_read_addr[0]),
    .rdata_b (pref_rdata[0])
  );

  // port 1
  port_proxy #(
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_proxy1 (
    .clk              (utmi_clk),
    .rst_n            (utmi_rst_sync_n),
    .scan_en          (scan_en),
    .tunnel_in_reset  (tunnel_in_reset[1]),
    .slot_age         (slot_age),
    .clk_gated        (clk_proxy[1]),
    .tx_data          (utmi1_tx_data),
    .tx_valid         (utmi1_tx_valid),
    .tx_ready         (utmi1_tx_ready),
    .rx_data          (utmi1_rx_data),
    .rx_valid         (utmi1_rx_valid),
    .rx_active        (utmi1_rx_active),
    .rx_error         (utmi1_rx_error),
    .line_state       (utmi1_line_state),
    .op_mode          (utmi1_op_mode),
    .xcvr_select      (utmi1_xcvr_select),
    .term_select      (utmi1_term_select),
    .suspend_m        (utmi1_suspend_m),
    .ingress_valid    (ingress_wr_valid[1]),
    .ingress_data     (ingress_wr_data[1][31:0]),
    .ingress_last     (ingress_wr_data[1][32]),
    .ingress_ready    (ingress_wr_ready[1]),
    .notice_valid     (notice_rd_valid[1]),
    .notice_data      (notice_rd_data[1]),
    .notice_ready     (notice_rd_ready[1]),
    .free_valid       (free_wr_valid[1]),
    .free_slot        (free_wr_slot[1]),
    .free_ready       (free_wr_ready[1]),
    .pref_read        (pref_read[1]),
    .pref_addr        (pref_read_addr[1]),
    .pref_rdata       (pref_rdata[1]),
    .context_overflow (context_overflow[1])
  );

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (5),
    .ROW_GATES  (1'b1)
  ) u_ingress_fifo1 (
    .test_enable   (scan_en),
    .wr_clk        (clk_proxy[1]),
    .wr_sync_clk   (utmi_clk),
    .wr_rst_n      (utmi_rst_sync_n),
    .wr_clear      (utmi_clear[1]),
    .wr_block      (utmi_block[1]),
    .wr_valid      (ingress_wr_valid[1]),
    .wr_data       (ingress_wr_data[1]),
    .wr_ready      (ingress_wr_ready[1]),
    .rd_clk        (clk_tunnel[1]),
    .rd_sync_clk   (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_clear      (core_clear[1]),
    .rd_block      (core_block[1]),
    .rd_reset_wake (core_reset_wake[1]),
    .rd_valid      (ingress_rd_valid[1]),
    .rd_data       (ingress_rd_data[1]),
    .rd_ready      (ingress_rd_ready[1]),
    .rd_wake       (ingress_wake[1])
  );

  async_fifo #(
    .WIDTH      (NOTICE_WIDTH),
    .DEPTH_LOG2 (2),
    .ROW_GATES  (NOTICE_ROW_GATES)
  ) u_notice_fifo1 (
    .test_enable   (scan_en),
    .wr_clk        (clk_tunnel[1]),
    .wr_sync_clk   (core_clk),
    .wr_rst_n      (core_rst_sync_n),
    .wr_clear      (core_clear[1]),
    .wr_block      (core_block[1]),
    .wr_valid      (notice_wr_valid[1]),
    .wr_data       (notice_wr_data[1]),
    .wr_ready      (notice_wr_ready[1]),
    .rd_clk        (clk_proxy[1]),
    .rd_sync_clk   (utmi_clk),
    .rd_rst_n      (utmi_rst_sync_n),
    .rd_clear      (utmi_clear[1]),
    .rd_block      (utmi_block[1]),
    .rd_reset_wake (1'b0),
    .rd_valid      (notice_rd_valid[1]),
    .rd_data       (notice_rd_data[1]),
    .rd_ready      (notice_rd_ready[1]),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_wake       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  async_fifo #(
    .WIDTH      (2),
    .DEPTH_LOG2 (2),
    .ROW_GATES  (1'b1)
  ) u_free_fifo1 (
    .test_enable   (scan_en),
    .wr_clk        (clk_proxy[1]),
    .wr_sync_clk   (utmi_clk),
    .wr_rst_n      (utmi_rst_sync_n),
    .wr_clear      (utmi_clear[1]),
    .wr_block      (utmi_block[1]),
    .wr_valid      (free_wr_valid[1]),
    .wr_data       (free_wr_slot[1]),
    .wr_ready      (free_wr_ready[1]),
    .rd_clk        (clk_tunnel[1]),
    .rd_sync_clk   (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_clear      (core_clear[1]),
    .rd_block      (core_block[1]),
    .rd_reset_wake (core_reset_wake[1]),
    .rd_valid      (free_rd_valid[1]),
    .rd_data       (free_rd_slot[1]),
    .rd_ready      (free_rd_ready[1]),
    .rd_wake       (free_wake[1])
  );

  tunnel #(
    .TUNNEL      (1),
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_tunnel1 (
    .clk               (clk_tunnel[1]),
    .rst_n             (core_rst_sync_n),
    .in_valid          (ingress_rd_valid[1]),
    .in_data           (ingress_rd_data[1][31:0]),
    .in_last           (ingress_rd_data[1][32]),
    .in_ready          (ingress_rd_ready[1]),
    .free_valid        (free_rd_valid[1]),
    .free_slot         (free_rd_slot[1]),
    .free_ready        (free_rd_ready[1]),
    .notice_valid      (notice_wr_valid[1]),
    .notice_data       (notice_wr_data[1]),
    .notice_ready      (notice_wr_ready[1]),
    .retx_enable       (retx_enable[1]),
    .retx_write        (retx_write[1]),
    .retx_addr         (retx_addr[1]),
    .retx_wdata        (retx_wdata[1]),
    .retx_rdata        (retx_rdata[1]),
    .pref_write        (pref_write[1]),
    .pref_addr         (pref_addr[1]),
    .pref_wdata        (pref_wdata[1]),
    .tx_request        (tx_request[1]),
    .tx_length         (tx_length[1]),
    .tx_grant          (tx_grant[1]),
    .tx_valid          (tx_valid[1]),
    .tx_data           (tx_data[1]),
    .tx_last           (tx_last[1]),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_first          (rx_first),
    .rx_tunnel         (rx_tunnel),
    .rx_end            (rx_end),
    .rx_crc_ok         (rx_crc_ok),
    .replay_timeout    (replay_timeout),
    .enable            (enable),
    .far_hop           (far_hop),
    .link_up           (link_up),
    .proxy_in_reset    (proxy_in_reset[1]),
    .busy              (tunnel_busy[1]),
    .up                (tunnel_up[1]),
    .replay_started    (replay_started[1])
  );

  sram_sp_512x32 u_retx_buf1 (
    .clk    (clk_tunnel[1]),
    .enable (retx_enable[1]),
    .write  (retx_write[1]),
    .addr   (retx_addr[1]),
    .wdata  (retx_wdata[1]),
    .rdata  (retx_rdata[1])
  );

  sram_tp_512x32 u_prefetch_buf1 (
    .clk_a   (clk_tunnel[1]),
    .write_a (pref_write[1]),
    .addr_a  (pref_addr[1]),
    .wdata_a (pref_wdata[1]),
    .clk_b   (clk_proxy[1]),
    .read_b  (pref_read[1]),
    .addr_b  (pref_read_addr[1]),
    .rdata_b (pref_rdata[1])
  );

  // port 2
  port_proxy #(
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_proxy2 (
    .clk              (utmi_clk),
    .rst_n            (utmi_rst_sync_n),
    .scan_en          (scan_en),
    .tunnel_in_reset  (tunnel_in_reset[2]),
    .slot_age         (slot_age),
    .clk_gated        (clk_proxy[2]),
    .tx_data          (utmi2_tx_data),
    .tx_valid         (utmi2_tx_valid),
    .tx_ready         (utmi2_tx_ready),
    .rx_data          (utmi2_rx_data),
    .rx_valid         (utmi2_rx_valid),
    .rx_active        (utmi2_rx_active),
    .rx_error         (utmi2_rx_error),
    .line_state       (utmi2_line_state),
    .op_mode          (utmi2_op_mode),
    .xcvr_select      (utmi2_xcvr_select),
    .term_select      (utmi2_term_select),
    .suspend_m        (utmi2_suspend_m),
    .ingress_valid    (ingress_wr_valid[2]),
    .ingress_data     (ingress_wr_data[2][31:0]),
    .ingress_last     (ingress_wr_data[2][32]),
    .ingress_ready    (ingress_wr_ready[2]),
    .notice_valid     (notice_rd_valid[2]),
    .notice_data      (notice_rd_data[2]),
    .notice_ready     (notice_rd_ready[2]),
    .free_valid       (free_wr_valid[2]),
    .free_slot        (free_wr_slot[2]),
    .free_ready       (free_wr_ready[2]),
    .pref_read        (pref_read[2]),
    .pref_addr        (pref_read_addr[2]),
    .pref_rdata       (pref_rdata[2]),
    .context_overflow (context_overflow[2])
  );

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (5),
    .ROW_GATES  (1'b1)
  ) u_ingress_fifo2 (
    .test_enable   (scan_en),
    .wr_clk        (clk_proxy[2]),
    .wr_sync_clk   (utmi_clk),
    .wr_rst_n      (utmi_rst_sync_n),
    .wr_clear      (utmi_clear[2]),
    .wr_block      (utmi_block[2]),
    .wr_valid      (ingress_wr_valid[2]),
    .wr_data       (ingress_wr_data[2]),
    .wr_ready      (ingress_wr_ready[2]),
    .rd_clk        (clk_tunnel[2]),
    .rd_sync_clk   (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_clear      (core_clear[2]),
    .rd_block      (core_block[2]),
    .rd_reset_wake (core_reset_wake[2]),
    .rd_valid      (ingress_rd_valid[2]),
    .rd_data       (ingress_rd_data[2]),
    .rd_ready      (ingress_rd_ready[2]),
    .rd_wake       (ingress_wake[2])
  );

  async_fifo #(
    .WIDTH      (NOTICE_WIDTH),
    .DEPTH_LOG2 (2),
    .ROW_GATES  (NOTICE_ROW_GATES)
  ) u_notice_fifo2 (
    .test_enable   (scan_en),
    .wr_clk        (clk_tunnel[2]),
    .wr_sync_clk   (core_clk),
    .wr_rst_n      (core_rst_sync_n),
    .wr_clear      (core_clear[2]),
    .wr_block      (core_block[2]),
    .wr_valid      (notice_wr_valid[2]),
    .wr_data       (notice_wr_data[2]),
    .wr_ready      (notice_wr_ready[2]),
    .rd_clk        (clk_proxy[2]),
    .rd_sync_clk   (utmi_clk),
    .rd_rst_n      (utmi_rst_sync_n),
    .rd_clear      (utmi_clear[2]),
    .rd_block      (utmi_block[2]),
    .rd_reset_wake (1'b0),
    .rd_valid      (notice_rd_valid[2]),
    .rd_data       (notice_rd_data[2]),
    .rd_ready      (notice_rd_ready[2]),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_wake       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  async_fifo #(
    .WIDTH      (2),
    .DEPTH_LOG2 (2),
    .ROW_GATES  (1'b1)
  ) u_free_fifo2 (
    .test_enable   (scan_en),
    .wr_clk        (clk_proxy[2]),
    .wr_sync_clk   (utmi_clk),
    .wr_rst_n      (utmi_rst_sync_n),
    .wr_clear      (utmi_clear[2]),
    .wr_block      (utmi_block[2]),
    .wr_valid      (free_wr_valid[2]),
    .wr_data       (free_wr_slot[2]),
    .wr_ready      (free_wr_ready[2]),
    .rd_clk        (clk_tunnel[2]),
    .rd_sync_clk   (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_clear      (core_clear[2]),
    .rd_block      (core_block[2]),
    .rd_reset_wake (core_reset_wake[2]),
    .rd_valid      (free_rd_valid[2]),
    .rd_data       (free_rd_slot[2]),
    .rd_ready      (free_rd_ready[2]),
    .rd_wake       (free_wake[2])
  );

  tunnel #(
    .TUNNEL      (2),
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_tunnel2 (
    .clk               (clk_tunnel[2]),
    .rst_n             (core_rst_sync_n),
    .in_valid          (ingress_rd_valid[2]),
    .in_data           (ingress_rd_data[2][31:0]),
    .in_last           (ingress_rd_data[2][32]),
    .in_ready          (ingress_rd_ready[2]),
    .free_valid        (free_rd_valid[2]),
    .free_slot         (free_rd_slot[2]),
    .free_ready        (free_rd_ready[2]),
    .notice_valid      (notice_wr_valid[2]),
    .notice_data       (notice_wr_data[2]),
    .notice_ready      (notice_wr_ready[2]),
    .retx_enable       (retx_enable[2]),
    .retx_write        (retx_write[2]),
    .retx_addr         (retx_addr[2]),
    .retx_wdata        (retx_wdata[2]),
    .retx_rdata        (retx_rdata[2]),
    .pref_write        (pref_write[2]),
    .pref_addr         (pref_addr[2]),
    .pref_wdata        (pref_wdata[2]),
    .tx_request        (tx_request[2]),
    .tx_length         (tx_length[2]),
    .tx_grant          (tx_grant[2]),
    .tx_valid          (tx_valid[2]),
    .tx_data           (tx_data[2]),
    .tx_last           (tx_last[2]),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_first          (rx_first),
    .rx_tunnel         (rx_tunnel),
    .rx_end            (rx_end),
    .rx_crc_ok         (rx_crc_ok),
    .replay_timeout    (replay_timeout),
    .enable            (enable),
    .far_hop           (far_hop),
    .link_up           (link_up),
    .proxy_in_reset    (proxy_in_reset[2]),
    .busy              (tunnel_busy[2]),
    .up                (tunnel_up[2]),
    .replay_started    (replay_started[2])
  );

  sram_sp_512x32 u_retx_buf2 (
    .clk    (clk_tunnel[2]),
    .enable (retx_enable[2]),
    .write  (retx_write[2]),
    .addr   (retx_addr[2]),
    .wdata  (retx_wdata[2]),
    .rdata  (retx_rdata[2])
  );

  sram_tp_512x32 u_prefetch_buf2 (
    .clk_a   (clk_tunnel[2]),
    .write_a (pref_write[2]),
    .addr_a  (pref_addr[2]),
    .wdata_a (pref_wdata[2]),
    .clk_b   (clk_proxy[2]),
    .read_b  (pref_read[2]),
    .addr_b  (pref_read_addr[2]),
    .rdata_b (pref_rdata[2])
  );

  // port 3
  port_proxy #(
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_proxy3 (
    .clk              (utmi_clk),
    .rst_n            (utmi_rst_sync_n),
    .scan_en          (scan_en),
    .tunnel_in_reset  (tunnel_in_reset[3]),
    .slot_age         (slot_age),
    .clk_gated        (clk_proxy[3]),
    .tx_data          (utmi3_tx_data),
    .tx_valid         (utmi3_tx_valid),
    .tx_ready         (utmi3_tx_ready),
    .rx_data          (utmi3_rx_data),
    .rx_valid         (utmi3_rx_valid),
    .rx_active        (utmi3_rx_active),
    .rx_error         (utmi3_rx_error),
    .line_state       (utmi3_line_state),
    .op_mode          (utmi3_op_mode),
    .xcvr_select      (utmi3_xcvr_select),
    .term_select      (utmi3_term_select),
    .suspend_m        (utmi3_suspend_m),
    .ingress_valid    (ingress_wr_valid[3]),
    .ingress_data     (ingress_wr_data[3][31:0]),
    .ingress_last     (ingress_wr_data[3][32]),
    .ingress_ready    (ingress_wr_ready[3]),
    .notice_valid     (notice_rd_valid[3]),
    .notice_data      (notice_rd_data[3]),
    .notice_ready     (notice_rd_ready[3]),
    .free_valid       (free_wr_valid[3]),
    .free_slot        (free_wr_slot[3]),
    .free_ready       (free_wr_ready[3]),
    .pref_read        (pref_read[3]),
    .pref_addr        (pref_read_addr[3]),
    .pref_rdata       (pref_rdata[3]),
    .context_overflow (context_overflow[3])
  );

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (5),
    .ROW_GATES  (1'b1)
  ) u_ingress_fifo3 (
    .test_enable   (scan_en),
    .wr_clk        (clk_proxy[3]),
    .wr_sync_clk   (utmi_clk),
    .wr_rst_n      (utmi_rst_sync_n),
    .wr_clear      (utmi_clear[3]),
    .wr_block      (utmi_block[3]),
    .wr_valid      (ingress_wr_valid[3]),
    .wr_data       (ingress_wr_data[3]),
    .wr_ready      (ingress_wr_ready[3]),
    .rd_clk        (clk_tunnel[3]),
    .rd_sync_clk   (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_clear      (core_clear[3]),
    .rd_block      (core_block[3]),
    .rd_reset_wake (core_reset_wake[3]),
    .rd_valid      (ingress_rd_valid[3]),
    .rd_data       (ingress_rd_data[3]),
    .rd_ready      (ingress_rd_ready[3]),
    .rd_wake       (ingress_wake[3])
  );

  async_fifo #(
    .WIDTH      (NOTICE_WIDTH),
    .DEPTH_LOG2 (2),
    .ROW_GATES  (NOTICE_ROW_GATES)
  ) u_notice_fifo3 (
    .test_enable   (scan_en),
    .wr_clk        (clk_tunnel[3]),
    .wr_sync_clk   (core_clk),
    .wr_rst_n      (core_rst_sync_n),
    .wr_clear      (core_clear[3]),
    .wr_block      (core_block[3]),
    .wr_valid      (notice_wr_valid[3]),
    .wr_data       (notice_wr_data[3]),
    .wr_ready      (notice_wr_ready[3]),
    .rd_clk        (clk_proxy[3]),
    .rd_sync_clk   (utmi_clk),
    .rd_rst_n      (utmi_rst_sync_n),
    .rd_clear      (utmi_clear[3]),
    .rd_block      (utmi_block[3]),
    .rd_reset_wake (1'b0),
    .rd_valid      (notice_rd_valid[3]),
    .rd_data       (notice_rd_data[3]),
    .rd_ready      (notice_rd_ready[3]),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_wake       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  async_fifo #(
    .WIDTH      (2),
    .DEPTH_LOG2 (2),
    .ROW_GATES  (1'b1)
  ) u_free_fifo3 (
    .test_enable   (scan_en),
    .wr_clk        (clk_proxy[3]),
    .wr_sync_clk   (utmi_clk),
    .wr_rst_n      (utmi_rst_sync_n),
    .wr_clear      (utmi_clear[3]),
    .wr_block      (utmi_block[3]),
    .wr_valid      (free_wr_valid[3]),
    .wr_data       (free_wr_slot[3]),
    .wr_ready      (free_wr_ready[3]),
    .rd_clk        (clk_tunnel[3]),
    .rd_sync_clk   (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_clear      (core_clear[3]),
    .rd_block      (core_block[3]),
    .rd_reset_wake (core_reset_wake[3]),
    .rd_valid      (free_rd_valid[3]),
    .rd_data       (free_rd_slot[3]),
    .rd_ready      (free_rd_ready[3]),
    .rd_wake       (free_wake[3])
  );

  tunnel #(
    .TUNNEL      (3),
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_tunnel3 (
    .clk               (clk_tunnel[3]),
    .rst_n             (core_rst_sync_n),
    .in_valid          (ingress_rd_valid[3]),
    .in_data           (ingress_rd_data[3][31:0]),
    .in_last           (ingress_rd_data[3][32]),
    .in_ready          (ingress_rd_ready[3]),
    .free_valid        (free_rd_valid[3]),
    .free_slot         (free_rd_slot[3]),
    .free_ready        (free_rd_ready[3]),
    .notice_valid      (notice_wr_valid[3]),
    .notice_data       (notice_wr_data[3]),
    .notice_ready      (notice_wr_ready[3]),
    .retx_enable       (retx_enable[3]),
    .retx_write        (retx_write[3]),
    .retx_addr         (retx_addr[3]),
    .retx_wdata        (retx_wdata[3]),
    .retx_rdata        (retx_rdata[3]),
    .pref_write        (pref_write[3]),
    .pref_addr         (pref_addr[3]),
    .pref_wdata        (pref_wdata[3]),
    .tx_request        (tx_request[3]),
    .tx_length         (tx_length[3]),
    .tx_grant          (tx_grant[3]),
    .tx_valid          (tx_valid[3]),
    .tx_data           (tx_data[3]),
    .tx_last           (tx_last[3]),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_first          (rx_first),
    .rx_tunnel         (rx_tunnel),
    .rx_end            (rx_end),
    .rx_crc_ok         (rx_crc_ok),
    .replay_timeout    (replay_timeout),
    .enable            (enable),
    .far_hop           (far_hop),
    .link_up           (link_up),
    .proxy_in_reset    (proxy_in_reset[3]),
    .busy              (tunnel_busy[3]),
    .up                (tunnel_up[3]),
    .replay_started    (replay_started[3])
  );

  sram_sp_512x32 u_retx_buf3 (
    .clk    (clk_tunnel[3]),
    .enable (retx_enable[3]),
    .write  (retx_write[3]),
    .addr   (retx_addr[3]),
    .wdata  (retx_wdata[3]),
    .rdata  (retx_rdata[3])
  );

  sram_tp_512x32 u_prefetch_buf3 (
    .clk_a   (clk_tunnel[3]),
    .write_a (pref_write[3]),
    .addr_a  (pref_addr[3]),
    .wdata_a (pref_wdata[3]),
    .clk_b   (clk_proxy[3]),
    .read_b  (pref_read[3]),
    .addr_b  (pref_read_addr[3]),
    .rdata_b (pref_rdata[3])
  );

  // link unit
  packet_mux u_packet_mux (
    .clk           (clk_link),
    .rst_n         (core_rst_sync_n),
    .tx_request    (tx_request),
    .tx_length     (tx_length),
    .tx_grant      (tx_grant),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_last       (tx_last),
    .thru_valid    (mux_thru_valid),
    .thru_data     (mux_thru_data),
    .thru_last     (mux_thru_last),
    .thru_ready    (mux_thru_ready),
    .drr_quantum   (drr_quantum),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_start     (out_start),
    .out_needs_crc (out_needs_crc),
    .out_cut       (out_cut),
    .free_words    (free_words),
    .framer_ready  (framer_ready),
    .busy          (mux_busy),
    .thru_stopped  (thru_stopped)
  );

  framer u_framer (
    .clk               (clk_link),
    .clk_free          (core_clk),
    .rst_n             (core_rst_sync_n),
    .link_tx_clk       (link_tx_clk),
    .link_tx_rst_n     (link_tx_rst_sync_n),
    .core_raw_rst_n    (core_rst_n),
    .link_tx_raw_rst_n (link_tx_rst_n),
    .scan_en           (scan_en),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_start         (out_start),
    .out_needs_crc     (out_needs_crc),
    .out_cut           (out_cut),
    .free_words        (free_words),
    .framer_ready      (framer_ready),
    .pcs_tx_data       (pcs_tx_data),
    .pcs_tx_ctrl       (pcs_tx_ctrl),
    .busy              (framer_busy),
    .reset_wake        (framer_reset_wake),
    .frame_sent        (frame_sent)
  );

  receiver u_receiver (
    .clk               (clk_link),
    .clk_free          (core_clk),
    .rst_n             (core_rst_sync_n),
    .link_rx_clk       (link_rx_clk),
    .link_rx_rst_n     (link_rx_rst_sync_n),
    .scan_en           (scan_en),
    .core_raw_rst_n    (core_rst_n),
    .link_rx_raw_rst_n (link_rx_rst_n),
    .pcs_rx_data       (pcs_rx_data),
    .pcs_rx_ctrl       (pcs_rx_ctrl),
    .pcs_rx_valid      (pcs_rx_valid),
    .pcs_rx_locked     (pcs_rx_locked),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_first          (rx_first),
    .rx_tunnel         (rx_tunnel),
    .rx_end            (rx_end),
    .rx_crc_ok         (rx_crc_ok),
    .thru_valid        (rx_thru_valid),
    .thru_data         (rx_thru_data),
    .thru_last         (rx_thru_last),
    .thru_ready        (rx_thru_ready),
    .link_up           (link_up),
    .rx_wake           (rx_wake),
    .thru_wake         (thru_wake),
    .link_wake         (receiver_link_wake),
    .crc_error         (crc_error),
    .thru_truncated    (thru_truncated),
    .frame_received    (frame_received),
    .busy              (receiver_busy)
  );

  // through path and registers
  through_path u_through_path (
    .clk            (clk_regs),
    .rst_n          (core_rst_sync_n),
    .regs_stays_on  (regs_stays_on),
    .link_on_next   (link_on_next),
    .thru_in_data   (thru_in_data),
    .thru_in_last   (thru_in_last),
    .thru_in_valid  (thru_in_valid),
    .thru_in_ready  (thru_in_ready),
    .thru_out_data  (thru_out_data),
    .thru_out_last  (thru_out_last),
    .thru_out_valid (thru_out_valid),
    .thru_out_ready (thru_out_ready),
    .mux_valid      (mux_thru_valid),
    .mux_data       (mux_thru_data),
    .mux_last       (mux_thru_last),
    .mux_ready      (mux_thru_ready),
    .rx_valid       (rx_thru_valid),
    .rx_data        (rx_thru_data),
    .rx_last        (rx_thru_last),
    .rx_ready       (rx_thru_ready),
    .busy           (regs_busy)
  );

  reg_block u_reg_block (
    .hclk             (hclk),
    .hreset_n         (hreset_n),
    .scan_en          (scan_en),
    .hsel             (ahb_hsel),
    .haddr            (ahb_haddr),
    .htrans           (ahb_htrans),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .hwdata           (ahb_hwdata),
    .hready           (ahb_hready),
    .hreadyout        (ahb_hreadyout),
    .hrdata           (ahb_hrdata),
    .hresp            (ahb_hresp),
    .irq              (ahb_irq),
    .core_clk         (core_clk),
    .clk_regs         (clk_regs),
    .core_rst_n       (core_rst_sync_n),
    .core_raw_rst_n   (core_rst_n),
    .enable           (enable),
    .force_on         (force_on),
    .far_hop          (far_hop),
    .replay_timeout   (replay_timeout),
    .drr_quantum      (drr_quantum),
    .config_wake      (config_wake),
    .reset_wake       (reg_reset_wake),
    .clk_tunnel       (clk_tunnel),
    .clk_link         (clk_link),
    .tunnel_up        (tunnel_up),
    .frame_sent       (frame_sent),
    .replay_started   (replay_started),
    .frame_received   (frame_received),
    .crc_error        (crc_error),
    .thru_truncated   (thru_truncated),
    .thru_stopped     (thru_stopped),
    .pcs_rx_locked    (pcs_rx_locked),
    .utmi_clk         (utmi_clk),
    .utmi_rst_n       (utmi_rst_sync_n),
    .utmi_raw_rst_n   (utmi_rst_n),
    .context_overflow (context_overflow),
    .slot_age         (slot_age)
  );

  // gate flags
  assign tunnel_wake = ingress_wake | free_wake | rx_wake | {4{config_wake}} | reg_reset_wake[3:0];
  assign link_busy   = mux_busy | framer_busy | receiver_busy;
  assign link_wake   = receiver_link_wake | framer_reset_wake | (|tx_request) | mux_thru_valid | reg_reset_wake[4];
  assign regs_wake   = thru_in_valid | thru_wake | config_wake | reg_reset_wake[5];

  clock_control u_clock_control (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .tunnel_busy   (tunnel_busy),
    .link_busy     (link_busy),
    .regs_busy     (regs_busy),
    .tunnel_wake   (tunnel_wake),
    .link_wake     (link_wake),
    .regs_wake     (regs_wake),
    .force_on      (force_on),
    .link_up       (link_up),
    .scan_en       (scan_en),
    .clk_tunnel    (clk_tunnel),
    .clk_link      (clk_link),
    .clk_regs      (clk_regs),
    .link_on_next  (link_on_next),
    .regs_stays_on (regs_stays_on)
  );

  // The flow stitches the scan chains, so scan_in is left unread here.
  assign scan_out = '0;
endmodule
