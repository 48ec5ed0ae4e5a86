source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage $build_dir/3_cts.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports
file mkdir $report_dir

proc report_slack {stage} {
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
                puts [format "%s: %-5s %-12s %-5s WNS %8.3f ns  TNS %10.3f ns" $stage $corner $clock_name \
                    [expr {$kind eq "max" ? "setup" : "hold"}] $worst $total]
            }
        }
    }
}

# Global route
# Routing stops here when any edge overflows, since the detailed router
# spends hours on a congested guide and still fails.
source [file join [file dirname [info script]] grt_adjust.tcl]
if {[catch {global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $report_dir/4_route_congestion.rpt} message]} {
    write_db $build_dir/4_route.congested.odb
    fail "global route left overflow ($message), see $report_dir/4_route_congestion.rpt"
}

# Repair at global route
# Electrical repair sees the test controls free, setup repair the
# functional view, and hold repair the scan shift paths as well.
# A repair that the incremental router stops for congestion (GRT-0232)
# keeps what it did so far, and the stage goes on to the next one.
proc guarded {args} {
    if {[catch {uplevel 1 $args} message]} {
        puts "grt: $args stopped: $message"
    }
}

# Two rounds: the first repairs on the guides of the whole design; the
# incremental route that follows moves the repaired cells' nets, and the
# second round repairs what that move broke. Setup is repaired to a margin,
# since the detailed router's wires and the antenna diodes take some of it.
# Slew and load get a margin of 20% for the same reason. Without it the
# core and slice reset nets passed here and missed their slew after the
# detailed route (signoff-13: -1.543 ns on 24 endpoints at the slow
# corner), which left the ECO round to buffer long routed nets.
set grt_setup_margin 0.2
foreach round {1 2} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    if {$round == 1} {
        guarded repair_design -slew_margin 20 -cap_margin 20
    }
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    guarded repair_timing -setup -setup_margin $grt_setup_margin -skip_pin_swap
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    guarded repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40
    detailed_placement
    check_placement -verbose
    if {[catch {global_route -end_incremental -congestion_report_file $report_dir/4_route_incremental_congestion.rpt} message]} {
        write_db $build_dir/4_route.congested.odb
        fail "incremental global route left overflow ($message)"
    }
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    estimate_parasitics -global_routing
    report_slack "grt round $round"
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
}

# Antennas
# Repaired here, on the guides that the detailed router follows, so that
# the figures below count the diodes and the router starts from this
# database's own guides.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/4_grt_antenna.rpt

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_slack grt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/4_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/4_grt_hold.rpt
write_db $build_dir/4_grt.odb
