# Clock tree figures of a database against the clock targets
source [file join [file dirname [info script]] .. flow setup.tcl]

set max_insertion 2.7
set max_skew 0.6
set max_gate_spread 0.150
set min_gated_share 85.0

if {![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)]} {
    fail "CLOCK_DB must name a database with a clock tree"
}

# Mode
# In shift the tester's clock reaches every sink of the five trees, so the
# test_clk line spans the five test clocks and the domains. The regional
# gates and the gated share are figures of func.
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
if {$mode ni {func shift}} {
    fail "CLOCK_MODE must be func or shift, not $mode"
}
read_timing_views
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set_flow_layers
set_flow_rc
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_constraints $func_sdc
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    read_constraints [file join $root_dir constraints shift.sdc]
    # The trees are measured from their ports. The skew between the ports
    # belongs to the chip and is timed as source latency by sign-off.
    set_clock_latency -source 0.0 [all_clocks]
}
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted as sign-off extracts it, a placed one is
# estimated from placement. The shift run reads the func run's extraction
# where it is newer than the database.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef_prefix [file rootname $::env(CLOCK_DB)].clock_report
set extracted [expr {[file exists ${spef_prefix}_slow.spef] && [file exists ${spef_prefix}_fast.spef]
    && [file mtime ${spef_prefix}_fast.spef] >= [file mtime $::env(CLOCK_DB)]}]
if {$routed && $mode eq "shift" && $extracted} {
    foreach corner {slow fast} {
        read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
} elseif {$routed} {
    extract_signoff_parasitics $spef_prefix
} else {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Latest rising clock arrival at a pin, by clock, in ns
proc arrivals {pin corner} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] eq $corner && [lindex $tag 4] eq "^"} {
            dict set found [lindex $tag 3] [expr {[$path arrival] * 1e9}]
        }
    }
    $paths finish
    return $found
}

set failures {}
proc check {label value limit kind} {
    global failures
    set ok [expr {$kind eq "max" ? $value <= $limit : $value >= $limit}]
    if {!$ok} {
        lappend failures "$label [format %.3f $value] against $kind $limit"
    }
    return [expr {$ok ? "" : "FAIL"}]
}

# Register clock pins
# Clock gates are not sinks. Macros count as registers.
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        lappend register_pins $pin
    }
}

# Insertion delay and skew
set extremes {}
puts [format "%-6s %-12s %9s %10s %10s %9s" corner clock registers "insertion" "earliest" "skew"]
foreach corner {slow fast} {
    set latest [dict create]
    set earliest [dict create]
    set count [dict create]
    foreach pin $register_pins {
        dict for {clock time} [arrivals $pin $corner] {
            dict incr count $clock
            if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
                dict set latest $clock $time
                dict set latest_pin $clock [get_full_name $pin]
            }
            if {![dict exists $earliest $clock] || $time < [dict get $earliest $clock]} {
                dict set earliest $clock $time
                dict set earliest_pin $clock [get_full_name $pin]
            }
        }
    }
    foreach clock [lsort [dict keys $latest]] {
        set insertion [dict get $latest $clock]
        set skew [expr {$insertion - [dict get $earliest $clock]}]
        set marks [string trim "[check "$corner $clock insertion" $insertion $max_insertion max] \
            [check "$corner $clock skew" $skew $max_skew max]"]
        puts [format "%-6s %-12s %9d %10.3f %10.3f %9.3f  %s" $corner $clock [dict get $count $clock] \
            $insertion [dict get $earliest $clock] $skew $marks]
        lappend extremes "$corner $clock: latest [dict get $latest_pin $clock], earliest [dict get $earliest_pin $clock]"
    }

    # All test clocks as one
    if {$mode eq "shift"} {
        set all_latest ""
        set all_earliest ""
        set all_count 0
        foreach clock [dict keys $latest] {
            incr all_count [dict get $count $clock]
            if {$all_latest eq "" || [dict get $latest $clock] > [dict get $latest $all_latest]} {
                set all_latest $clock
            }
            if {$all_earliest eq "" || [dict get $earliest $clock] < [dict get $earliest $all_earliest]} {
                set all_earliest $clock
            }
        }
        set insertion [dict get $latest $all_latest]
        set skew [expr {$insertion - [dict get $earliest $all_earliest]}]
        set marks [string trim "[check "$corner test_clk insertion" $insertion $max_insertion max] \
            [check "$corner test_clk skew" $skew $max_skew max]"]
        puts [format "%-6s %-12s %9d %10.3f %10.3f %9.3f  %s" $corner test_clk $all_count \
            $insertion [dict get $earliest $all_earliest] $skew $marks]
        lappend extremes "$corner test_clk: latest [dict get $latest_pin $all_latest], earliest [dict get $earliest_pin $all_earliest]"
    }
}
puts [join $extremes \n]
puts ""

if {$mode eq "func"} {
    # Regional gates
    set gate_names {tunnel0 tunnel1 tunnel2 tunnel3 link regs}
    puts [format "%-10s %10s %10s" gate slow fast]
    foreach corner {slow fast} {
        set gate_arrivals($corner) {}
    }
    foreach name $gate_names {
        set pin [get_pins u_clock_control.u_cg_$name.u_cell/CLK]
        set row {}
        foreach corner {slow fast} {
            set time [dict get [arrivals $pin $corner] core_clk]
            lappend gate_arrivals($corner) $time
            lappend row $time
        }
        puts [format "%-10s %10.3f %10.3f" $name {*}$row]
    }
    set row {}
    foreach corner {slow fast} {
        set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals($corner)] - [tcl::mathfunc::min {*}$gate_arrivals($corner)]}]
        lappend row $spread [check "$corner gate spread" $spread $max_gate_spread max]
    }
    puts [format "%-10s %10.3f %-4s %5.3f %s" spread {*}$row]
    puts ""

    # Gated share of core_clk flops
    # A flop is behind a regional gate when its clock net leads back through
    # buffers, inverters and other gates to one of the six. A gate below a
    # regional gate is part of that region's tree.
    proc clock_driver {net} {
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return ""
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[regexp {^u_clock_control\.u_cg_[a-z0-9]+\.u_cell$} [$inst getName]]} {
                return [$inst getName]
            }
            if {[$master findMTerm GCLK] ne "NULL"} {
                set net [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
                set net [[$inst findITerm A] getNet]
            } else {
                return ""
            }
        }
        return ""
    }

    set core_flops 0
    set gated_flops 0
    foreach pin $register_pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || ![dict exists [arrivals $pin slow] core_clk]} {
            continue
        }
        incr core_flops
        set gate [clock_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {[regexp {^u_clock_control\.u_cg_[a-z0-9]+\.u_cell$} $gate]} {
            incr gated_flops
        }
    }
    set share [expr {$core_flops ? 100.0 * $gated_flops / $core_flops : 0.0}]
    puts [format "core_clk flops behind a regional gate: %d of %d, %.1f%% %s" $gated_flops $core_flops $share \
        [check "gated share" $share $min_gated_share min]]
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "MISSED: $failure"
    }
    puts "clock_report: [llength $failures] targets missed in $mode"
    exit 1
}
puts "clock_report: every clock target met in $mode"
