# istres_utr scan shift mode

# Test clocks
# The tester drives one 25 MHz clock into all five clock ports, but the chip's
# distribution lets it reach them up to 0.2 ns apart. Each port therefore gets
# a clock of its own, and a source latency of 0 to 0.2 ns on each times every
# path between two ports against that skew in either direction. Within one
# port the two latencies are common and drop out as reconvergence pessimism.
set test_skew 0.2
create_clock -name test_clk_core -period 40.0 [get_ports core_clk]
create_clock -name test_clk_link_tx -period 40.0 [get_ports link_tx_clk]
create_clock -name test_clk_link_rx -period 40.0 [get_ports link_rx_clk]
create_clock -name test_clk_utmi -period 40.0 [get_ports utmi_clk]
create_clock -name test_clk_hclk -period 40.0 [get_ports hclk]
set test_clocks [get_clocks {test_clk_core test_clk_link_tx test_clk_link_rx test_clk_utmi test_clk_hclk}]
set_clock_latency -source -early 0.0 $test_clocks
set_clock_latency -source -late $test_skew $test_clocks

set_clock_uncertainty -setup 1.2 $test_clocks
set_clock_uncertainty -hold 0.05 $test_clocks

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift mode: the four synchronized resets are held inactive by test_mode.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take their scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode blocks only the four synchronized resets, so the chip holds
# hreset_n at 1 in shift and capture.
set_case_analysis 1 [get_ports hreset_n]

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester ports by clock
# The tester launches and samples every port on its one clock. Each port is
# timed against the test clock of the domain that it serves.
set link_rx_edge [at_mean_arrival test_clk_link_rx]
set link_rx_inputs [get_ports {pcs_rx_data[*] pcs_rx_ctrl[*] pcs_rx_valid pcs_rx_locked link_rx_rst_n scan_in[8]}]
set_input_delay {*}$link_rx_edge -max 10.0 $link_rx_inputs
set_input_delay {*}$link_rx_edge -min 0.0 $link_rx_inputs
set link_rx_outputs [get_ports {scan_out[8]}]
set_output_delay {*}$link_rx_edge -max 10.0 $link_rx_outputs
set_output_delay {*}$link_rx_edge -min 0.0 $link_rx_outputs

set link_tx_edge [at_mean_arrival test_clk_link_tx]
set link_tx_inputs [get_ports {link_tx_rst_n scan_in[7]}]
set_input_delay {*}$link_tx_edge -max 10.0 $link_tx_inputs
set_input_delay {*}$link_tx_edge -min 0.0 $link_tx_inputs
set link_tx_outputs [get_ports {pcs_tx_data[*] pcs_tx_ctrl[*] scan_out[7]}]
set_output_delay {*}$link_tx_edge -max 10.0 $link_tx_outputs
set_output_delay {*}$link_tx_edge -min 0.0 $link_tx_outputs

set core_edge [at_mean_arrival test_clk_core]
set core_inputs [get_ports {thru_in_data[*] thru_in_last thru_in_valid thru_out_ready core_rst_n test_mode scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set core_outputs [get_ports {thru_in_ready thru_out_data[*] thru_out_last thru_out_valid
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

set utmi_edge [at_mean_arrival test_clk_utmi]
set utmi_inputs [get_ports {utmi*_tx_ready utmi*_rx_data[*] utmi*_rx_valid utmi*_rx_active utmi*_rx_error
                            utmi*_line_state[*] utmi_rst_n scan_in[5] scan_in[6]}]
set_input_delay {*}$utmi_edge -max 10.0 $utmi_inputs
set_input_delay {*}$utmi_edge -min 0.0 $utmi_inputs
set utmi_outputs [get_ports {utmi*_tx_data[*] utmi*_tx_valid utmi*_op_mode[*] utmi*_xcvr_select[*]
                             utmi*_term_select utmi*_suspend_m scan_out[5] scan_out[6]}]
set_output_delay {*}$utmi_edge -max 10.0 $utmi_outputs
set_output_delay {*}$utmi_edge -min 0.0 $utmi_outputs

set hclk_edge [at_mean_arrival test_clk_hclk]
set hclk_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
                            hreset_n scan_in[9]}]
set_input_delay {*}$hclk_edge -max 10.0 $hclk_inputs
set_input_delay {*}$hclk_edge -min 0.0 $hclk_inputs
set hclk_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq scan_out[9]}]
set_output_delay {*}$hclk_edge -max 10.0 $hclk_outputs
set_output_delay {*}$hclk_edge -min 0.0 $hclk_outputs
