source [file join [file dirname [info script]] setup.tcl]

# Post-route repair on sign-off's parasitics
# The routed database is extracted as sign-off extracts it, and slew,
# capacitance, setup and hold are repaired on those figures. Only the nets
# whose pins were added, resized or moved lose their wires and are routed
# again.
set ::clock_tree_built 1
load_stage $build_dir/4_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports
file mkdir $report_dir

proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc report_eco_slack {stage} {
    foreach corner {slow fast} {
        foreach kind {max min} {
            set worst 0.0
            set count 0
            foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
                set worst [expr {min($worst, [get_property $path slack])}]
                incr count
            }
            puts [format "%s: %-5s %-5s WNS %8.3f ns, %d endpoints" $stage $corner \
                [expr {$kind eq "max" ? "setup" : "hold"}] $worst $count]
        }
    }
}

extract_signoff_parasitics $build_dir/4_route_rc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_eco_slack "eco before"
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_electrical_before.rpt
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

source [file join [file dirname [info script]] grt_adjust.tcl]
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# Repairs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# Legalization
# Cells that kept their master are locked, so that only new and resized
# cells move and the wires of their neighbours stay.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the changed nets
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

set antenna_nets [check_antennas -report_file $report_dir/5_eco_antenna.rpt]
for {set round 0} {$round < 2 && $antenna_nets > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
    set antenna_nets [check_antennas -report_file $report_dir/5_eco_antenna.rpt]
}
puts "eco: $antenna_nets nets over the antenna ratio"

set violations 0
if {[file exists $report_dir/5_eco_drc.rpt]} {
    set channel [open $report_dir/5_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $violations router violations"
write_db $build_dir/5_eco.odb

# Figures after the round
extract_signoff_parasitics $build_dir/5_eco_rc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_eco_slack "eco after"
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_electrical_after.rpt
