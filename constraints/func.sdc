# istres_utr functional mode

# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name link_tx_clk -period 10.0 [get_ports link_tx_clk]
create_clock -name link_rx_clk -period 10.0 [get_ports link_rx_clk]
create_clock -name utmi_clk -period 16.666 [get_ports utmi_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {link_tx_clk link_rx_clk}]
set_clock_uncertainty -setup 0.5 [get_clocks utmi_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Sign-off holds both at 0. The physical flow reads this file with them left free, so that
# placement and hold repair also see the scan shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode: internal resets follow their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan flops take D and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# SerDes PCS, east edge
set link_rx_edge [at_mean_arrival link_rx_clk]
set pcs_inputs [get_ports {pcs_rx_data[*] pcs_rx_ctrl[*] pcs_rx_valid pcs_rx_locked}]
set_input_delay {*}$link_rx_edge -max 4.0 $pcs_inputs
set_input_delay {*}$link_rx_edge -min 0.0 $pcs_inputs

set link_tx_edge [at_mean_arrival link_tx_clk]
set pcs_outputs [get_ports {pcs_tx_data[*] pcs_tx_ctrl[*]}]
set_output_delay {*}$link_tx_edge -max 4.0 $pcs_outputs
set_output_delay {*}$link_tx_edge -min 0.0 $pcs_outputs

# Through port, west edge
set core_edge [at_mean_arrival core_clk]
set thru_inputs [get_ports {thru_in_data[*] thru_in_last thru_in_valid thru_out_ready}]
set_input_delay {*}$core_edge -max 3.9 $thru_inputs
set_input_delay {*}$core_edge -min 0.0 $thru_inputs

set thru_outputs [get_ports {thru_in_ready thru_out_data[*] thru_out_last thru_out_valid}]
set_output_delay {*}$core_edge -max 3.9 $thru_outputs
set_output_delay {*}$core_edge -min 0.0 $thru_outputs

# UTMI+ ports, south edge
set utmi_edge [at_mean_arrival utmi_clk]
set utmi_inputs [get_ports {utmi*_tx_ready utmi*_rx_data[*] utmi*_rx_valid utmi*_rx_active utmi*_rx_error utmi*_line_state[*]}]
set_input_delay {*}$utmi_edge -max 8.3 $utmi_inputs
set_input_delay {*}$utmi_edge -min 0.0 $utmi_inputs

set utmi_outputs [get_ports {utmi*_tx_data[*] utmi*_tx_valid utmi*_op_mode[*] utmi*_xcvr_select[*] utmi*_term_select utmi*_suspend_m}]
set_output_delay {*}$utmi_edge -max 8.3 $utmi_outputs
set_output_delay {*}$utmi_edge -min 0.0 $utmi_outputs

# AHB-Lite, north edge
set hclk_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$hclk_edge -max 10.0 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_output_delay {*}$hclk_edge -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0.0 $ahb_outputs

# The chip releases hreset_n in step with hclk, so it is timed as an hclk input.
set_input_delay {*}$hclk_edge -max 5.0 [get_ports hreset_n]
set_input_delay {*}$hclk_edge -min 0.0 [get_ports hreset_n]

# Test ports, at a quarter of the period of the chain's clock
set_input_delay {*}$core_edge -max 2.174 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {test_mode scan_en}]

set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_edge -max 2.174 $core_chains
set_input_delay {*}$core_edge -min 0.0 $core_chains
set utmi_chains [get_ports {scan_in[5] scan_in[6]}]
set_input_delay {*}$utmi_edge -max 4.167 $utmi_chains
set_input_delay {*}$utmi_edge -min 0.0 $utmi_chains
set_input_delay {*}$link_tx_edge -max 2.5 [get_ports {scan_in[7]}]
set_input_delay {*}$link_tx_edge -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$link_rx_edge -max 2.5 [get_ports {scan_in[8]}]
set_input_delay {*}$link_rx_edge -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$hclk_edge -max 5.0 [get_ports {scan_in[9]}]
set_input_delay {*}$hclk_edge -min 0.0 [get_ports {scan_in[9]}]

set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_edge -max 2.174 $core_chains
set_output_delay {*}$core_edge -min 0.0 $core_chains
set utmi_chains [get_ports {scan_out[5] scan_out[6]}]
set_output_delay {*}$utmi_edge -max 4.167 $utmi_chains
set_output_delay {*}$utmi_edge -min 0.0 $utmi_chains
set_output_delay {*}$link_tx_edge -max 2.5 [get_ports {scan_out[7]}]
set_output_delay {*}$link_tx_edge -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$link_rx_edge -max 2.5 [get_ports {scan_out[8]}]
set_output_delay {*}$link_rx_edge -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$hclk_edge -max 5.0 [get_ports {scan_out[9]}]
set_output_delay {*}$hclk_edge -min 0.0 [get_ports {scan_out[9]}]

# Asynchronous inputs
# The raw resets are asserted at any time. Each is released through the reset synchronizer of
# its own domain, and it reaches the crossing halves of the other domains as a level through a
# two-stage synchronizer. Their wires are bounded to one core period (8.695 ns).
set raw_resets [get_ports {core_rst_n link_tx_rst_n link_rx_rst_n utmi_rst_n}]
set_max_delay 8.695 -ignore_clock_latency -from $raw_resets
# Hold has no meaning against an asynchronous edge.
set_false_path -hold -from $raw_resets

# The level must block a crossing half before a pointer that the reset cleared in the other
# half leaves the four-stage pointer synchronizer. The cleared pointer cannot start before the
# reset reaches its pin, so the level is in time if it arrives within a period of the fastest
# capturing clock (core_clk, less 0.261 ns uncertainty and setup). The bound of 6 ns leaves
# about 2 ns. hreset_n is timed as an hclk input and is bounded by the hclk exceptions below.
set reset_levels [get_pins -hierarchical {*u_level_sync.sync_stage1*/D}]
set_max_delay 6.0 -ignore_clock_latency -from $raw_resets -to $reset_levels
# The level synchronizers take the raw resets on D, so the resets get a zero input delay on
# core_clk, as pcs_rx_locked does below, only to give those endpoints a clocked start point.
# The maximum delays above still set their budget.
set_input_delay 0.0 -clock core_clk $raw_resets

# pcs_rx_locked changes at any time and is synchronized on link_rx_clk, core_clk and hclk. It
# keeps the PCS input budget above, so that its synchronizers are not unconstrained endpoints,
# and its paths are bounded to the shortest of those periods (8.695 ns), so that a change
# reaches every first stage within a cycle of its clock.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports pcs_rx_locked]
# Hold has no meaning against an asynchronous edge.
set_false_path -hold -from [get_ports pcs_rx_locked]

# Clock domain crossings
# Every crossing is a Gray pointer, a handshake toggle, a reset handshake flag or a status
# level into a synchronizer, or a word that is held while its pointer or toggle crosses. Each
# direction is bounded to the shorter period of its two clocks, so that a Gray pointer never
# has two bits in flight at a sampling edge, a held word settles before it is taken, and a
# pointer cleared one cycle ahead of its handshake flag is never overtaken by the flag. Hold
# is cut because the clocks have no phase relation.

# Per-port FIFOs between utmi_clk and core_clk, with pointers both ways.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks utmi_clk] -to [get_clocks core_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks utmi_clk]
set_false_path -hold -from [get_clocks utmi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks utmi_clk]

# Transmit FIFO, core_clk to link_tx_clk, and its read pointer back.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_tx_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks link_tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_tx_clk]
set_false_path -hold -from [get_clocks link_tx_clk] -to [get_clocks core_clk]

# Receive FIFO, link_rx_clk to core_clk. Only the core half's reset handshake flags return,
# since the receiver never holds back the PCS.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks link_rx_clk] -to [get_clocks core_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_rx_clk]
set_false_path -hold -from [get_clocks link_rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_rx_clk]

# Configuration handshake from hclk, status and event counts back, and hreset_n into the
# reset level synchronizers of the core_clk halves of the register crossings.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Event counts from utmi_clk, and hreset_n into the reset level synchronizers of their
# utmi_clk halves.
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks utmi_clk]
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks utmi_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks utmi_clk]
set_false_path -hold -from [get_clocks utmi_clk] -to [get_clocks hclk]
