module istres_utr #(
  parameter int EP_CONTEXTS = 16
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
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

endmodule
