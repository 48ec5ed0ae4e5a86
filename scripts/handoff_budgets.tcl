# The block's timing model in a chip's place, at one corner, for check_handoff.py
# Run by sta. check_handoff.py writes the chip netlist around the block and
# the constraints from the port budgets; this prints the worst setup and hold
# slack of every port.

set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The kit's cells give the board driver.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(HANDOFF_VIEWS)/istres_utr_$corner.lib
read_verilog $::env(HANDOFF_CHIP)
link_design handoff_chip
read_sdc $::env(HANDOFF_BUDGET_SDC)

set out [open $::env(HANDOFF_BUDGETS) w]
foreach kind {max min} {
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay $kind \
            -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        puts $out "input $kind [get_full_name [get_property $path startpoint]] [get_property $path slack]"
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1] {
        puts $out "output $kind [get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
}
puts $out "end"
close $out
