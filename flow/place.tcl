source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

load_stage $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# Global placement
# Timing-driven mode is left off. Its buffers would join no unit region, and
# with the repair kept virtual the resizer stops with RSZ-2008 (wire step
# options empty) inside the fences. The target density is 0.75: at 0.62,
# with the proxy fences at 59% under padding, routability inflation had no
# room there, their overflow stayed at 0.4 to 0.5 and the placer diverged
# (GPL-0307). The fences' own utilization (floorplan.tcl) stays below it.
global_placement -routability_driven -density 0.75 -pad_left 1 -pad_right 1

# Unit regions released
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Scan chains
stitch_scan_chains

# Tie cells
# Every flop without a reset has its RESET_B tied high, so a unit's tie net
# reaches a thousand pins. The resizer leaves constant nets alone, and one
# tie cell for each load (repair_tie_fanout) came to 12,000 cells. Instead
# the loads are grouped by 40 um tiles, at most eight to a tie cell.
set tile [expr {40 * $dbu}]
set tie_count 0
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    set pin [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set net [[$tie findITerm $pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set tiles [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $tie} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
    }
    dict for {key loads} $tiles {
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set group [lrange $loads $first [expr {$first + 7}]]
            set copy [odb::dbInst_create $block $master "tie_split_$tie_count"]
            set copy_net [odb::dbNet_create $block "tie_split_net_$tie_count"]
            incr tie_count
            set x 0
            set y 0
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
            }
            [$copy findITerm $pin] connect $copy_net
            $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $copy setPlacementStatus PLACED
        }
    }
    if {[llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "place: $tie_count tie cells serve the tied pins"

# Repair
estimate_parasitics -placement
buffer_ports
repair_design

# Functional view
# Setup repair and the reports see the functional mode, as sign-off times
# it. Left free, scan_en and test_mode reach every domain from a core_clk
# input delay and turn the scan enable tree into the worst core path. The
# shift paths run at 25 MHz and get their hold repair after the clock tree.
# The case analysis comes after repair_design, which skips constant nets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Ingress FIFO spacing
# The storage rows and read multiplexers of the ingress FIFOs are the
# block's densest pins. A free site on each side of their cells keeps at
# least one open Metal2 track next to each of them. Global placement counted
# the same sites as padding, so the area is already there.
set_placement_padding -instances [get_cells u_ingress_fifo*] -left 1 -right 1

# Detailed placement
# A failed legalization leaves its database behind for inspection. The
# swaps of improve_placement break a few of the paddings, so legalization
# runs once more after them.
if {[catch {detailed_placement} message]} {
    write_db $build_dir/2_place.failed.odb
    fail "detailed placement: $message"
}
optimize_mirroring
improve_placement
detailed_placement
check_placement -verbose

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
detailed_placement
check_placement -verbose

global_connect
write_db $build_dir/2_place.unchecked.odb

# Macro legality
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX}} {
        fail "$name is placed [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Supply connections
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating] > 0} {
    fail "supply pins without a net: [lrange $floating 0 19]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Constraint coverage
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_issues [string trim [sta::redirect_string_end]]
if {$setup_issues ne ""} {
    puts $setup_issues
    fail "check_setup found unconstrained or unclocked logic"
}

# Reports at the slow corner
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/2_place_setup.rpt
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [get_property [lindex [find_timing_paths -path_group $name -path_delay max] 0] slack]
    set total 0.0
    foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "place: %-12s worst slack %8.3f ns  TNS %10.3f ns" $name $worst $total]
}
report_worst_slack -max
report_tns
report_design_area

file rename -force $build_dir/2_place.unchecked.odb $build_dir/2_place.odb

# Congestion estimate
# A global route of the placed cells shows whether the streets and the
# channel have room. It is not kept.
global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file $report_dir/2_place_congestion.rpt

# Picture
# The grid's upper layers are hidden so that the cells show. The picture
# comes last, since the headless viewer takes over the log.
save_image -width 1400 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    -display_option {Layers/Metal5 false} $build_dir/place.png
