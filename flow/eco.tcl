source [file join [file dirname [info script]] setup.tcl]

# Post-route repair on sign-off's parasitics
# The routed database is extracted as sign-off extracts it, and slew,
# capacitance, setup and hold are repaired on those figures at the slow and
# fast corners. Only the nets whose pins were added, resized or moved lose
# their wires and are routed again.
# A clock round (ECO_MODE=clock) puts pads in front of early clock
# subtrees instead; see "Clock round" below.
# OpenSTA holds one mode's constraints, so a round runs once for func
# (electrical, setup and hold) and once for shift (hold on the test clocks,
# whose paths cross the domains against the skew between the clock ports).
# A round with nothing to repair writes its input unchanged and routes
# nothing.
set ::clock_tree_built 1
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$build_dir/4_route.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build_dir/5_eco.odb"}]
set stage "eco $eco_mode"
# Reports and parasitics take the name of the round's output database.
set round_name [file rootname [file tail $eco_out]]
set eco_corners {slow fast}
if {$eco_mode eq "shift"} {
    set ::env(SIGNOFF_MODE) shift
    # A shift round judges one corner (ECO_CORNER), as sign-off does. With
    # both corners loaded, the port delays' mean-arrival register gave the
    # UTMI outputs 0.06 ns more hold slack at the fast corner than a session
    # of that corner alone, so the rounds left four of them below zero. The
    # extraction session times nothing and keeps both.
    set eco_corners $::env(ECO_CORNER)
    if {$eco_corners ni {slow fast}} {
        fail "ECO_CORNER must be slow or fast, not $eco_corners"
    }
    set extract_only [expr {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)}]
    if {$extract_only} {
        read_timing_views
    } else {
        define_corners $eco_corners
        foreach lib [set ${eco_corners}_libs] {
            read_liberty -corner $eco_corners $lib
        }
    }
    read_db $eco_in
    set_flow_layers
    if {$extract_only} {
        set_flow_rc
    } else {
        # set_flow_rc sets both corners, so its body runs here for the one
        # that is defined.
        set rc_body [info body set_flow_rc]
        set corner_rc [string map [list "{slow 1.12 fast 0.88}" "{[dict filter {slow 1.12 fast 0.88} key $eco_corners]}"] $rc_body]
        if {$corner_rc eq $rc_body} {
            fail "set_flow_rc no longer loops over {slow 1.12 fast 0.88}"
        }
        eval $corner_rc
    }
    read_constraints $root_dir/constraints/shift.sdc
    set_max_transition $::flow_max_transition [current_design]
} else {
    load_stage $eco_in
}
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# The corners of this session's SPEF, in place of setup.tcl's two, also
# for the extraction after the round.
proc read_signoff_parasitics {spef_prefix} {
    foreach corner $::eco_corners {
        read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
}
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports
file mkdir $report_dir

proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        # Every net but the supplies: tie, reset and scan nets move with
        # their cells too, and a wire left on a moved pin stops the router.
        if {[$net getSigType] in {POWER GROUND}} {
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
    foreach corner $::eco_corners {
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

# Macro outputs near their capacitance limit
# repair_design does not buffer a macro's output (one SRAM data output was
# at 66.8 fF against its 64 fF limit after two rounds, and on signoff-7 one
# at 64.08 fF that the round saw just under the limit: a repair buffer
# 230 um away). Each macro output whose net carries more than 90% of the
# macro's slow-corner Liberty limit gets a buffer at the pin, which leaves
# the pin one short wire and one buffer input.
proc macro_cap_limit {master} {
    global slow_libs
    set limit Inf
    foreach lib $slow_libs {
        if {[string match "*${master}_*" [file tail $lib]]} {
            set channel [open $lib]
            foreach {- value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $channel]] {
                set limit [expr {min($limit, $value)}]
            }
            close $channel
        }
    }
    return $limit
}

proc net_capacitance {pin_name} {
    sta::redirect_string_begin
    report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*[0-9.]+-([0-9.]+)} $text -> cap]} {
        fail "no capacitance reported for the net of $pin_name"
    }
    return $cap
}

proc macro_outputs_near_limit {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set limit [macro_cap_limit [$master getName]]
        if {$limit == Inf} {
            fail "no capacitance limit for [$master getName]"
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set cap [net_capacitance $pin_name]
            if {$cap > 0.9 * $limit} {
                lappend found [list $iterm $pin_name $cap $limit]
            }
        }
    }
    return $found
}

proc buffer_macro_outputs {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach entry [macro_outputs_near_limit] {
        lassign $entry iterm pin_name cap limit
        # At the pin's own location, so that the placer moves it only to
        # the nearest free site.
        lassign [$iterm getAvgXY] found x y
        insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_4 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name macro_out_buf_$count -net_name macro_out_net_$count
        puts [format "eco: buffer on macro output %s, %.1f fF against %.1f fF" $pin_name [expr {$cap * 1000}] [expr {$limit * 1000}]]
        incr count
    }
    return $count
}

# Functional mode as sign-off times it
proc functional_case {on} {
    global eco_mode
    if {$eco_mode ni {func clock}} {
        return
    }
    foreach port {test_mode scan_en} {
        if {$on} {
            set_case_analysis 0 [get_ports $port]
        } else {
            unset_case_analysis [get_ports $port]
        }
    }
}

# The worst setup paths at the slow corner, with the clock paths, so that a
# round's cause can be read from its reports
proc report_worst_setup {file} {
    functional_case 1
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
    functional_case 0
}

proc worst_setup {} {
    set worst 0.0
    foreach corner $::eco_corners {
        foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -slack_max 0] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc count_misses {{kinds {max min}} {guard 0}} {
    set count 0
    foreach corner $::eco_corners {
        foreach kind $kinds {
            incr count [llength [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $guard]]
        }
    }
    return $count
}

# Clock round (ECO_MODE=clock)
# The tree stage lifts early subtrees into its window on global-route
# parasitics, which read some trees slower than the routed database does:
# on signoff-10 the registers beside the proxy 2 gate arrived at 1.962 ns
# routed against 2.168 ns at the tree stage, and utmi_clk skew was 0.682 ns
# against 0.6. This round reads the arrivals on the extracted routed
# database at the slow corner and puts sg13g2_buf_4 pads in front of every
# subtree whose earliest register is more than the window below the latest
# register of all clocks (in shift the tester's clock reaches them all), as many
# as its own latest register allows, and searches below one that cannot take
# enough. Pads go in front of buffers and gates, never of a single register,
# and never in front of a regional gate, whose arrivals are held within
# 150 ps of each other.
set clock_window [expr {[info exists ::env(ECO_CLOCK_WINDOW)] ? $::env(ECO_CLOCK_WINDOW) : 0.55}]
set clock_pad 0.12

proc latest_clock_arrival {pin} {
    set arrival ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] eq "slow" && [lindex $tag 4] eq "^"} {
            set time [expr {[$path arrival] * 1e9}]
            if {$arrival eq "" || $time > $arrival} {
                set arrival $time
            }
        }
    }
    $paths finish
    return $arrival
}

proc clock_pass_output {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
        set output [$inst findITerm X]
        return [expr {$output ne "NULL" ? $output : [$inst findITerm Y]}]
    }
    if {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        return [$inst findITerm GCLK]
    }
    return NULL
}

proc clock_registers_below {iterm} {
    global register_arrival
    set output [clock_pass_output $iterm]
    if {$output eq "NULL" || $output eq "" || [$output getNet] eq "NULL"} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        return [expr {[dict exists $register_arrival $name] ? [list [dict get $register_arrival $name]] : {}}]
    }
    set found {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend found {*}[clock_registers_below $load]
        }
    }
    return $found
}

proc early_clock_subtrees {net offset low high} {
    global clock_pad above_gates
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [clock_pass_output $iterm]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set below [clock_registers_below $iterm]
        if {[llength $below] == 0} {
            continue
        }
        set earliest [expr {[tcl::mathfunc::min {*}$below] + $offset}]
        set latest [expr {[tcl::mathfunc::max {*}$below] + $offset}]
        if {$earliest >= $low} {
            continue
        }
        set count 0
        if {![dict exists $above_gates [$inst getName]]} {
            set count [expr {max(0, min(int(ceil(($low - $earliest) / $clock_pad)), int(floor(($high - $latest) / $clock_pad))))}]
        }
        if {$count > 0} {
            lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $count $earliest $latest]
        }
        if {$earliest + $count * $clock_pad < $low} {
            lappend found {*}[early_clock_subtrees [$output getNet] [expr {$offset + $count * $clock_pad}] $low $high]
        }
    }
    return $found
}

proc plan_clock_pads {} {
    global register_arrival clock_window stage
    sta::worst_slack_cmd max
    set register_arrival [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            continue
        }
        set arrival [latest_clock_arrival $pin]
        if {$arrival ne ""} {
            set iterm [sta::sta_to_db_pin $pin]
            dict set register_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival
        }
    }
    set arrivals [dict values $register_arrival]
    set high [tcl::mathfunc::max {*}$arrivals]
    set low [expr {$high - $clock_window}]
    puts [format "%s: %d registers, %.3f to %.3f ns at the slow corner, window from %.3f ns" $stage \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $high $low]
    # The regional gates and every trunk buffer on their way from the port
    global above_gates
    set above_gates [dict create]
    foreach name {tunnel0 tunnel1 tunnel2 tunnel3 link regs} {
        set inst [[ord::get_db_block] findInst u_clock_control.u_cg_$name.u_cell]
        if {$inst eq "NULL"} {
            fail "regional gate u_cg_$name not found"
        }
        while {$inst ne ""} {
            dict set above_gates [$inst getName] 1
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                set input [$inst findITerm A]
            }
            set net [$input getNet]
            set inst ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                }
            }
        }
    }
    set plan {}
    foreach port {core_clk utmi_clk link_tx_clk link_rx_clk hclk} {
        set bterm [[ord::get_db_block] findBTerm $port]
        lappend plan {*}[early_clock_subtrees [$bterm getNet] 0.0 $low $high]
    }
    return $plan
}

# A session after a router stop (ECO_REROUTE names a file of nets): its
# input is the stopped session's database, written just before its
# detailed_route, and the named nets lose their wires and are routed with
# the rest.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : ""}]
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]

# Trunk nets
# An incremental detailed route breaks double-width trunk nets that no
# repair touched, and reports neither a violation nor a connectivity error
# (signoff-7: three trunk nets open after the shift round and again after a
# later round that rerouted 6 nets; the same three nets routed from their
# guides with no wires left passed routing and LVS). Every round therefore
# routes the trunk nets from their guides, before its first detailed_route.
proc unroute_trunk_nets {} {
    global stage
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "$stage: $count trunk nets routed again from their guides"
}

proc route_or_stop {} {
    global stage report_dir eco_mode end_iter eco_out round_name
    # The router can break a trunk net that the ECO did not touch
    # (DRT-0206, "checkConnectivity error", on four double-width trunk nets
    # in a shift round; a second detailed_route in the same session left
    # three of them open). The database as it was before this route is
    # written, and the make recipe routes it again in a fresh session with
    # the broken nets' wires destroyed.
    write_db $eco_out.before_route.odb
    if {[catch {detailed_route -output_drc $report_dir/${round_name}_drc.rpt -droute_end_iter $end_iter -verbose 1} message]} {
        puts "$stage: router stopped ($message)"
        exit 3
    }
}

if {$reroute ne ""} {
    set block [ord::get_db_block]
    set channel [open $reroute]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts "$stage: net $name not found"
            exit 1
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    puts "$stage: router stopped before, $count broken nets routed again in a fresh session: [join $names { }]"
    unroute_trunk_nets
    route_or_stop
} else {

# Parasitics
# The extraction reorders the wires in the database, and the router then
# finds slanted steps (DRT-1010) and a million violations in its first
# round. The extraction before the repair therefore runs in a session of its
# own (ECO_EXTRACT=1), and the repair reads its SPEF.
set spef_prefix $build_dir/${round_name}_rc
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
    extract_signoff_parasitics $spef_prefix
    exit 0
}
read_signoff_parasitics $spef_prefix
functional_case 1
report_eco_slack "$stage before"
set setup_before [worst_setup]
functional_case 0
if {$eco_mode eq "func"} {
    report_worst_setup $report_dir/${round_name}_setup_before.rpt
    # A fresh-session route after a router stop reads it for the check at
    # the end of the round.
    set channel [open $eco_out.setup_before w]
    puts $channel $setup_before
    close $channel
}
functional_case 1
report_check_types -max_slew -max_capacitance -violators > $report_dir/${round_name}_electrical_before.rpt
set setup_misses [count_misses max]
# Shift hold counts below a guard of 0.03 ns, which covers the rest of the
# difference between this extraction and sign-off's.
set hold_misses [count_misses min [expr {$eco_mode eq "shift" ? 0.03 : 0}]]
set misses [expr {$setup_misses + $hold_misses}]
functional_case 0
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [regexp -all -line {VIOLATED} [sta::redirect_string_end]]
set near_limit 0
if {$eco_mode eq "func"} {
    set near_limit [llength [macro_outputs_near_limit]]
}
puts "$stage: $setup_misses setup and $hold_misses hold endpoints missed, $electrical slew or capacitance misses, $near_limit macro outputs near their limit"
set clock_plan {}
if {$eco_mode eq "clock"} {
    set clock_plan [plan_clock_pads]
    foreach entry $clock_plan {
        lassign $entry pin count earliest latest
        puts [format "%s: %d pads in front of %s (registers %.3f to %.3f ns)" $stage $count $pin $earliest $latest]
    }
    set misses [llength $clock_plan]
}
if {$misses == 0 && ($eco_mode ne "func" || $electrical + $near_limit == 0)} {
    puts "$stage: nothing to repair, database unchanged"
    # A copy keeps its source's date, which would leave the stage older than
    # its input hash and make run it again.
    file copy -force $eco_in $eco_out
    file mtime $eco_out [clock seconds]
    exit 0
}

source [file join [file dirname [info script]] grt_adjust.tcl]
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# On the database of an earlier func round the resizer can fail to build a
# net's tree from its global route (RSZ-0074, "found route to 1 pins,
# expected 2", on a three-pin net of proxy 1 that no round had changed),
# also after a fresh global route. The step then runs again on placement
# estimates for the changed nets, and says so.
proc repair_on_estimates {args} {
    global stage spef_prefix
    if {[catch {uplevel 1 $args} message]} {
        if {![string match "*RSZ-0074*" $message]} {
            error $message
        }
        puts "$stage: [lindex $args 0] stopped on global routes ($message), run again on placement estimates"
        estimate_parasitics -placement
        read_signoff_parasitics $spef_prefix
        uplevel 1 $args
    }
}

# Repairs
# Shift mode repairs hold only: its setup has 40 ns, and its slew and load
# are those of the functional round.
# Each repair runs only where the extracted figures before the round show a
# miss of its kind. After the detailed route the resizer has no estimated
# parasitics (EST-0027) and times every net that it creates or changes on
# the library's wire-load models: on signoff-9, whose routed database
# missed nothing, the func round ran only for ten macro outputs near their
# limit, yet its electrical and setup repairs put sg13g2_buf_1 cells on the
# long clear net of a shared reset half and left -1.344 ns on 230
# endpoints, which the last func round made worse.
#
# The func round therefore sets global-route estimates first and then
# reads the extracted figures over them: every routed net keeps its
# extracted load, and a net that the repair creates or changes is
# estimated from its incremental global route instead of a wire-load
# model. On signoff-13 the wire-load models let sg13g2_buf_1 fanout
# buffers onto the core and slice reset nets (-3.464 ns on 640 endpoints
# after the route), so the round also leaves the weakest buffer out.
# Placement estimates read the long reset nets of the tunnels' corners at
# half their routed load: on signoff-16's round, the electrical repair's
# sg13g2_buf_2 fanout buffers there read 128 fF by placement, 220 fF by
# global route and 215 fF extracted, and the worst path through them
# +0.568, -0.299 and -0.469 ns.
if {$eco_mode eq "func"} {
    estimate_parasitics -global_routing
    read_signoff_parasitics $spef_prefix
    functional_case 1
    report_eco_slack "$stage on extracted figures over estimates"
    functional_case 0
    set_dont_use [concat $dont_use_cells sg13g2_buf_1]
    if {$electrical > 0} {
        repair_on_estimates repair_design -slew_margin 10 -cap_margin 10
    } else {
        puts "$stage: no slew or capacitance miss, no electrical repair"
    }
    puts "$stage: [buffer_macro_outputs] macro outputs buffered"
    functional_case 1
    # The electrical repair's buffers can break setup where none was missed.
    set setup_misses [count_misses max]
    if {$setup_misses > 0} {
        repair_on_estimates repair_timing -setup -setup_margin 0.05 -skip_pin_swap
    } else {
        puts "$stage: no setup miss, no setup repair"
    }
    if {$hold_misses > 0} {
        repair_on_estimates repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
    } else {
        puts "$stage: no hold miss, no hold repair"
    }
    report_eco_slack "$stage after the repairs, on the session's figures"
    functional_case 0
    set_dont_use $dont_use_cells
} elseif {$eco_mode eq "clock"} {
    set total 0
    foreach entry $clock_plan {
        lassign $entry pin count
        for {set pad 0} {$pad < $count} {incr pad} {
            set iterm [$block findITerm $pin]
            set box [$iterm getBBox]
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
                -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
                -buffer_name eco_clock_pad -net_name eco_clock_pad_net
            incr total
        }
    }
    puts "$stage: $total pads in front of [llength $clock_plan] early subtrees"
} else {
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
}

# Legalization
# Cells that kept their master are locked, so that only new and resized
# cells move and the wires of their neighbours stay. In the tunnels'
# dense corners a resized register can move 100 um, so the largest moves
# are logged.
set dbu [$block getDbUnitsPerMicron]
set spots [dict create]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        dict set spots $name [$inst getLocation]
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moves {}
dict for {name spot} $spots {
    lassign [[$block findInst $name] getLocation] x y
    lappend moves [list [expr {(abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])) / double($dbu)}] $name]
}
set moves [lsort -real -decreasing -index 0 $moves]
puts [format "%s: %d new or resized cells legalized" $stage [llength $moves]]
foreach move [lrange $moves 0 4] {
    puts [format "%s: %s moved %.1f um" $stage [lindex $move 1] [lindex $move 0]]
}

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
puts "$stage: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/${round_name}_congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
unroute_trunk_nets
route_or_stop
}

set antenna_nets [check_antennas -report_file $report_dir/${round_name}_antenna.rpt]
for {set round 0} {$round < 2 && $antenna_nets > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    route_or_stop
    set antenna_nets [check_antennas -report_file $report_dir/${round_name}_antenna.rpt]
}
puts "$stage: $antenna_nets nets over the antenna ratio"

set violations 0
if {[file exists $report_dir/${round_name}_drc.rpt]} {
    set channel [open $report_dir/${round_name}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "$stage: $violations router violations"
write_db $eco_out

# Figures after the round
# The database is written, so the extraction may reorder the wires now.
extract_signoff_parasitics $build_dir/${round_name}_after_rc
functional_case 1
report_eco_slack "$stage after"
if {$eco_mode eq "func"} {
    report_worst_setup $report_dir/${round_name}_setup_after.rpt
    functional_case 1
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/${round_name}_electrical_after.rpt

# A func round that leaves setup worse than it found it, by more than
# 0.05 ns on the extracted figures, is discarded, since the rounds after it
# would only add to it. Its database is kept beside the output as
# .rejected.odb, with its reports, and the round exits with status 4:
# eco_round.sh then passes the round's input on unchanged and says so.
# A fresh-session route after a router stop reads the figure from before
# the repair from the file that the first session wrote; without it the
# round fails.
if {$eco_mode eq "func"} {
    if {![info exists setup_before]} {
        if {![file exists $eco_out.setup_before]} {
            file delete $eco_out
            fail "no setup figure from before the round ($eco_out.setup_before)"
        }
        set channel [open $eco_out.setup_before]
        set setup_before [string trim [read $channel]]
        close $channel
    }
    set setup_after [worst_setup]
    puts [format "%s: setup %.3f ns after the round against %.3f ns before it" $stage $setup_after $setup_before]
    if {$setup_after < $setup_before - 0.05} {
        file rename -force $eco_out $eco_out.rejected.odb
        puts [format "%s: round discarded, setup worse by %.3f ns" $stage [expr {$setup_before - $setup_after}]]
        exit 4
    }
}
