# Clock path of the latest, earliest and slowest-edged sink of each clock, stage by stage
source [file join [file dirname [info script]] .. flow setup.tcl]

if {![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)]} {
    fail "CLOCK_DB must name a database with a clock tree"
}
read_timing_views
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_flow_layers
set_flow_rc
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Parasitics
# CLOCK_SPEF names a prefix whose _slow and _fast files are read as they
# are, so that a routed run is read without writing beside it.
if {[info exists ::env(CLOCK_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CLOCK_SPEF)_$corner.spef
    }
} else {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

proc arrival_of {pin corner clock} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq $clock && [lindex $tag 4] eq "^"} {
            set found $path
        }
    }
    $paths finish
    return $found
}

proc slew_of {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    return [$vertex slew_scenes_string rise [sta::find_scenes $corner] max 0 3]
}

proc wire_length {net} {
    global dbu
    # The wire's own length is not readable from Tcl, so the router's
    # report of it is read back.
    if {[$net getWire] ne "NULL"} {
        utl::redirectStringBegin
        report_wire_length -net [$net getName] -detailed_route
        set text [utl::redirectStringEnd]
        if {[regexp {wire length: ([0-9.]+)um} $text -> length]} {
            return $length
        }
        fail "no routed length for [$net getName]: $text"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Register and macro clock pins
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        lappend sinks $pin
    }
}

proc report_stages {pin corner clock} {
    set path [arrival_of $pin $corner $clock]
    set pins [lreverse [$path pins]]
    set total [expr {[$path arrival] * 1e9}]
    puts [format "%s %s %s: %.3f ns" $corner $clock [get_full_name $pin] $total]
    puts [format "  %-52s %-18s %6s %8s %7s %7s %7s" stage cell fanout "wire um" "cell" "wire" "slew"]
    set previous 0.0
    for {set index 0} {$index < [llength $pins]} {incr index} {
        set driver [lindex $pins $index]
        if {![$driver is_driver]} {
            continue
        }
        set load [lindex $pins [expr {$index + 1}]]
        set input_time [expr {$index > 0 ? [[arrival_of [lindex $pins [expr {$index - 1}]] $corner $clock] arrival] * 1e9 : 0.0}]
        set out_time [expr {[[arrival_of $driver $corner $clock] arrival] * 1e9}]
        set load_time [expr {[[arrival_of $load $corner $clock] arrival] * 1e9}]
        if {[$driver is_top_level_port]} {
            set name [get_full_name $driver]
            set cell port
        } else {
            set name [get_full_name [$driver instance]]
            set cell [get_name [get_lib_cells -of_objects [$driver instance]]]
        }
        set net [[sta::sta_to_db_pin $load] getNet]
        puts [format "  %-52s %-18s %6d %8.0f %7.3f %7.3f %7.3f" $name $cell [fanout $net] [wire_length $net] \
            [expr {$out_time - $input_time}] [expr {$load_time - $out_time}] [slew_of $load $corner]]
    }
}

foreach corner {slow fast} {
    set latest [dict create]
    set earliest [dict create]
    set slowest [dict create]
    foreach pin $sinks {
        set slew [slew_of $pin $corner]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set path [arrival_of $pin $corner $name]
            if {$path eq ""} {
                continue
            }
            set time [$path arrival]
            if {![dict exists $latest $name] || $time > [lindex [dict get $latest $name] 0]} {
                dict set latest $name [list $time $pin]
            }
            if {![dict exists $earliest $name] || $time < [lindex [dict get $earliest $name] 0]} {
                dict set earliest $name [list $time $pin]
            }
            if {![dict exists $slowest $name] || $slew > [lindex [dict get $slowest $name] 0]} {
                dict set slowest $name [list $slew $pin]
            }
        }
    }
    foreach clock [lsort [dict keys $latest]] {
        puts "latest"
        report_stages [lindex [dict get $latest $clock] 1] $corner $clock
        puts "earliest"
        report_stages [lindex [dict get $earliest $clock] 1] $corner $clock
        puts "slowest edge"
        report_stages [lindex [dict get $slowest $clock] 1] $corner $clock
        puts ""
    }
}
