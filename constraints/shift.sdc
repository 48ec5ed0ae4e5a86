# istres_utr scan shift mode

# Test clock
# The tester drives the same 25 MHz clock into every clock port, so one clock serves all.
create_clock -name test_clk -period 40.0 [get_ports {core_clk link_tx_clk link_rx_clk utmi_clk hclk}]

set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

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

# Every port on the test clock
set test_edge [at_mean_arrival test_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$test_edge -max 10.0 $inputs
set_input_delay {*}$test_edge -min 0.0 $inputs
set_output_delay {*}$test_edge -max 10.0 [all_outputs]
set_output_delay {*}$test_edge -min 0.0 [all_outputs]
