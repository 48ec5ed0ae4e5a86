source [file join [file dirname [info script]] setup.tcl]

# Hand-off constraints of one mode
# Each mode is written from a session of its own, since OpenSTA keeps no
# second set of constraints. The SDC is read as sign-off reads it, with the
# mode's case analysis, and written with every reference pin resolved.
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_timing_views
    read_db $build_dir/final.odb
    set_flow_layers
    set_flow_rc
    estimate_parasitics -placement
    read_constraints $root_dir/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 4 $build_dir/final_$mode.sdc
    exit 0
}

set ::clock_tree_built 1
load_stage $build_dir/5_eco_last.odb
set block [ord::get_db_block]

global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v

# Figures at both corners from extracted parasitics
# Sign-off's extraction settings, one SPEF a corner.
extract_signoff_parasitics $build_dir/final
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/5_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/5_final_hold.rpt
foreach corner {slow fast} {
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach kind {max min} {
            set worst 0.0
            set total 0.0
            foreach path [find_timing_paths -path_group $clock_name -path_delay $kind -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                set total [expr {$total + $slack}]
            }
            puts [format "final: %-5s %-12s %-5s WNS %8.3f ns  TNS %10.3f ns" $corner $clock_name \
                [expr {$kind eq "max" ? "setup" : "hold"}] $worst $total]
        }
    }
}
report_design_area

# Picture
# The grid's top layer is hidden so that the cells and signal wires show.
# The viewer takes over the log, so this comes last.
save_image -width 1600 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    $build_dir/final.png
