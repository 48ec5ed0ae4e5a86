// Through port between the west edge and the link unit. Two register slices
// carry each direction across the block, one at each end, and every slice
// offers ready or valid only when the regions on both sides of a transfer are
// clocked on the edge that completes it.
module through_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        regs_stays_on,
  input  logic        link_on_next,

  // west port
  input  logic [31:0] thru_in_data,
  input  logic        thru_in_last,
  input  logic        thru_in_valid,
  output logic        thru_in_ready,
  output logic [31:0] thru_out_data,
  output logic        thru_out_last,
  output logic        thru_out_valid,
  input  logic        thru_out_ready,

  // to the packet mux
  output logic        mux_valid,
  output logic [31:0] mux_data,
  output logic        mux_last,
  input  logic        mux_ready,

  // from the receiver
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        rx_last,
  output logic        rx_ready,

  output logic        busy
);

  logic        east_valid;
  logic [32:0] east_data;
  logic        east_ready;
  logic        west_valid;
  logic [32:0] west_data;
  logic        west_ready;
  logic [3:0]  holding;

  // west to east
  skid_buffer #(
    .WIDTH (33)
  ) u_in_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_allow  (regs_stays_on),
    .in_valid  (thru_in_valid),
    .in_data   ({thru_in_last, thru_in_data}),
    .in_ready  (thru_in_ready),
    .out_allow (1'b1),
    .out_valid (east_valid),
    .out_data  (east_data),
    .out_ready (east_ready),
    .holding   (holding[0])
  );

  // The mux runs on the link gate, so a word leaves only on an edge it sees.
  skid_buffer #(
    .WIDTH (33)
  ) u_in_east (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_allow  (1'b1),
    .in_valid  (east_valid),
    .in_data   (east_data),
    .in_ready  (east_ready),
    .out_allow (regs_stays_on),
    .out_valid (mux_valid),
    .out_data  ({mux_last, mux_data}),
    .out_ready (mux_ready & link_on_next),
    .holding   (holding[1])
  );

  // east to west
  skid_buffer #(
    .WIDTH (33)
  ) u_out_east (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_allow  (regs_stays_on),
    .in_valid  (rx_valid & link_on_next),
    .in_data   ({rx_last, rx_data}),
    .in_ready  (rx_ready),
    .out_allow (1'b1),
    .out_valid (west_valid),
    .out_data  (west_data),
    .out_ready (west_ready),
    .holding   (holding[2])
  );

  skid_buffer #(
    .WIDTH (33)
  ) u_out_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_allow  (1'b1),
    .in_valid  (west_valid),
    .in_data   (west_data),
    .in_ready  (west_ready),
    .out_allow (regs_stays_on),
    .out_valid (thru_out_valid),
    .out_data  ({thru_out_last, thru_out_data}),
    .out_ready (thru_out_ready),
    .holding   (holding[3])
  );

  assign busy = |holding;

endmodule
