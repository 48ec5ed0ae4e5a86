# Trunk and branches of core_clk and utmi_clk as built on a routed database
source [file join [file dirname [info script]] .. flow setup.tcl]

if {![info exists ::env(TRUNK_DB)] || ![file exists $::env(TRUNK_DB)]} {
    fail "TRUNK_DB must name a routed database"
}
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir [expr {[info exists ::env(TRUNK_OUT)] ? $::env(TRUNK_OUT) : [file dirname $::env(TRUNK_DB)]}]
file mkdir $out_dir

# Nets from a sink back to its clock port
# Every driver on the way must be a buffer or inverter with one input, so
# that the chain is the trunk and not a gate or a register.
proc chain_to_port {net} {
    set chain {}
    while {1} {
        set chain [linsert $chain 0 $net]
        if {[llength [$net getBTerms]] > 0} {
            return $chain
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            fail "net [$net getName] has no driver and no port"
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            fail "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) on the way to the port is not a buffer"
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# Routed length by layer, from the global router's wire report
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc routed_lengths {nets} {
    global out_dir layers
    set file $out_dir/trunk_record_wires.txt
    file delete $file
    report_wire_length -net $nets -detailed_route -verbose -file $file
    set lengths [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![regexp {^drt: (\S+) (\S+) \d+ \d+ (.*)$} $line -> name total per_layer]} {
            continue
        }
        if {[llength $per_layer] != [llength $layers]} {
            fail "unparsed wire line: $line"
        }
        dict set lengths $name [concat $total $per_layer]
    }
    close $channel
    foreach name $nets {
        if {![dict exists $lengths $name]} {
            fail "no routed length for $name"
        }
    }
    return $lengths
}

# Branch ends
# The trunk nets carry the double-width rule. A branch ends on a trunk net
# that drives no further trunk net, and is named by the gate or tap it feeds.
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets $net
    }
}
if {[llength $trunk_nets] == 0} {
    fail "no net carries the clock_trunk rule"
}

# The trunk proper
# The tree stage also puts tree nets that spread over 500 um on the rule.
# The trunk is what the ports reach through sg13g2_buf_16 stages on nets of
# the rule; tree buffers (pads, the free-clock buffer beside each gate) and
# gates end it.
set ruled $trunk_nets
set trunk_nets {}
proc follow_trunk {net} {
    global ruled trunk_nets
    if {[lsearch -exact $ruled $net] < 0 || [lsearch -exact $trunk_nets $net] >= 0} {
        return
    }
    lappend trunk_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_buf_16]} {
            continue
        }
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
            follow_trunk [$output getNet]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
        follow_trunk [$bterm getNet]
    }
}
set tree_ruled [expr {[llength $ruled] - [llength $trunk_nets]}]
if {[llength $trunk_nets] == 0} {
    fail "no clock port reaches a net of the clock_trunk rule"
}
# Regional gates behind pads
# The tree stage may put pad buffers between a branch and its gate, so a
# regional gate is also found through a short chain of buffers.
proc regional_gates_behind {inst depth} {
    set master [[$inst getMaster] getName]
    if {[regexp {^u_clock_control\.u_cg_[a-z0-9]+\.u_cell$} [$inst getName]]} {
        return [list [regsub {\.u_cell$} [$inst getName] ""]]
    }
    if {$depth >= 4 || ![regexp {^sg13g2_buf_[0-9]+$} $master]} {
        return {}
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    set found {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend found {*}[regional_gates_behind [$load getInst] [expr {$depth + 1}]]
        }
    }
    return $found
}

set sinks {}
foreach net $trunk_nets {
    set feeds_trunk 0
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            lappend gates [regsub {\.u_cell$} [$inst getName] ""]
        } elseif {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
            lappend gates {*}[regional_gates_behind $inst 0]
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [lsearch -exact $trunk_nets [$out getNet]] >= 0} {
                set feeds_trunk 1
            }
        }
    }
    if {!$feeds_trunk} {
        set label [expr {[llength $gates] == 1 ? [lindex $gates 0] : [$net getName]}]
        lappend sinks [list $label $net]
    }
}
foreach gate {tunnel0 tunnel1 tunnel2 tunnel3 link regs} {
    if {[lsearch -index 0 $sinks u_clock_control.u_cg_$gate] < 0} {
        fail "u_clock_control.u_cg_$gate is not at the end of a trunk branch"
    }
}

set chains {}
set all_nets {}
foreach sink [lsort -index 0 $sinks] {
    lassign $sink name net
    set chain [chain_to_port $net]
    set clock [[lindex [[lindex $chain 0] getBTerms] 0] getName]
    lappend chains [list $clock $name $chain]
    foreach item $chain {
        lappend all_nets [$item getName]
    }
}
set all_nets [lsort -unique $all_nets]
set lengths [routed_lengths $all_nets]

# Nets
set report [open $out_dir/trunk_record.txt w]
proc emit {line} {
    global report
    puts $line
    puts $report $line
}
emit [format "%-34s %-16s %9s %9s %6s %9s %9s %9s %9s %9s  %s" net driver x y loads total \
    Metal2 Metal3 Metal4 Metal5 rule]
foreach name $all_nets {
    set net [$block findNet $name]
    set driver port
    set x ""
    set y ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set driver [[$inst getMaster] getName]
            lassign [$inst getLocation] px py
            set x [format %.1f [expr {double($px) / $dbu}]]
            set y [format %.1f [expr {double($py) / $dbu}]]
        }
    }
    set loads [expr {[llength [$net getITerms]] - ($driver eq "port" ? 0 : 1)}]
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    lassign [dict get $lengths $name] total m1 m2 m3 m4 m5
    emit [format "%-34s %-16s %9s %9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $name \
        [string map {sg13g2_ ""} $driver] $x $y $loads $total $m2 $m3 $m4 $m5 $rule]
}
emit ""

# Branches from the port to each sink
# The wire of a branch is that of every net on its way, shared nets whole.
emit [format "%-10s %-28s %7s %9s %9s %9s  %s" clock sink stages "net wire" "Metal4-5" "share" "default-rule wire"]
foreach item $chains {
    lassign $item clock name chain
    set total 0.0
    set upper 0.0
    set plain 0.0
    foreach net $chain {
        lassign [dict get $lengths [$net getName]] length m1 m2 m3 m4 m5
        set total [expr {$total + $length}]
        set upper [expr {$upper + $m4 + $m5}]
        if {[$net getNonDefaultRule] eq "NULL"} {
            set plain [expr {$plain + $length}]
        }
    }
    set share [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]
    emit [format "%-10s %-28s %7d %9.1f %9.1f %8.1f%%  %.1f" $clock $name [expr {[llength $chain] - 1}] \
        $total $upper $share $plain]
}
close $report
puts "trunk_record: [llength $all_nets] nets, [llength $chains] branches, $tree_ruled tree nets below the taps on the same rule, written to $out_dir/trunk_record.txt"
