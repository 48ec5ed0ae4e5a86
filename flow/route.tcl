source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage $build_dir/4_grt.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports
file mkdir $report_dir
source [file join [file dirname [info script]] grt_adjust.tcl]

# Guides
# The global-route stage saved its guides, antenna diodes included, in the
# database, and the router follows them.
if {![grt::have_routes]} {
    fail "4_grt.odb holds no global routes"
}

# Filler
# Plain fill only, because the kit's decap cells break M1.b next to some
# cells. Fill placed ahead of detailed routing routes clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Detailed route
# ROUTE_END_ITER caps the router's rounds (64, the router's own default,
# unless set). A capped run ends with the violations that are left and
# says so; it is a first look, never a clean layout.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
puts "route: at most $end_iter router rounds"

proc router_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

set drc_report $report_dir/4_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1
set violations [router_violations $drc_report]

# Antennas after detailed routing
# The router's wires differ from the guides, and a few nets break the ratio
# again. Diodes need free sites, so the fill comes out around each repair.
# At most three rounds, and only on a route without violations: each round
# routes again, which on a dirty route costs every capped round once more.
if {$violations == 0} {
    for {set round 0} {$round < 3 && [check_antennas -report_file $report_dir/4_route_antenna.rpt] > 0} {incr round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        file delete -force $drc_report
        detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1
        set violations [router_violations $drc_report]
    }
} else {
    puts "route: antenna rounds skipped, the route has $violations router violations"
}
# Nets still over the ratio after three rounds go on to the ECO rounds,
# which repair antennas after each of their routes, and sign-off reads the
# database after the last of them.
set antenna_nets [check_antennas -report_file $report_dir/4_route_antenna.rpt]
puts "route: $antenna_nets nets over the antenna ratio"
if {$antenna_nets > 0} {
    puts "route: the ECO rounds repair the $antenna_nets antenna nets left here"
}
puts "route: $violations router violations"

write_db $build_dir/4_route.odb
