source [file join [file dirname [info script]] setup.tcl]

load_stage $build_dir/2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Tree settings
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters are
# at most 8 sinks. The builder runs twice in this session, and the second
# run stops in characterization (CTS-0065) unless the wire unit is given,
# and crashes while it writes dummy loads unless they are left out.
# The builder's buffers are sg13g2_buf_8 only: with sg13g2_buf_16 in the
# list and as the root it placed 3,694 of them, 168,000 um2 or five points
# of utilization, for leaves of at most eight registers. The trunk and the
# gate drivers, placed by hand below, stay sg13g2_buf_16.
set tree_options {-buf_list {sg13g2_buf_8} -root_buf sg13g2_buf_8
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50
    -distance_between_buffers 100 -wire_unit 18 -dont_use_dummy_load -apply_ndr none}

# Ordinary trees
# link_tx_clk, link_rx_clk, utmi_clk and hclk are built first, with core_clk
# taken out of the constraints, so that the builder sees their inferred
# gates and balances the gated registers against the free ones.
delete_clock [get_clocks core_clk]
clock_tree_synthesis {*}$tree_options
read_constraints $func_sdc

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [pin_name $iterm]
        }
    }
    return $pins
}

# Clock nets below a root, through buffers, inverters and clock gates
proc clock_nets_below {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net in $found} {
            continue
        }
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set output NULL
            if {[$master findMTerm GCLK] ne "NULL"} {
                set output [$inst findITerm GCLK]
            } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
                set output [$inst findITerm [expr {[$master findMTerm X] ne "NULL" ? "X" : "Y"}]]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

# Regional gates
set gate_names {tunnel0 tunnel1 tunnel2 tunnel3 link regs}
set core_net [$block findNet core_clk]
foreach name $gate_names {
    set gate($name) [$block findInst u_clock_control.u_cg_$name.u_cell]
    if {$gate($name) eq "NULL"} {
        fail "regional gate u_cg_$name not found"
    }
    if {[[$gate($name) findITerm CLK] getNet] ne $core_net} {
        fail "u_cg_$name is not clocked from core_clk"
    }
}

# Synthesis leaves a feedthrough buffer on each gated clock where it leaves
# clock_control. It is removed so that the tree starts at the gate.
set feedthroughs {}
foreach name $gate_names {
    foreach iterm [[[$gate($name) findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend feedthroughs [$inst getName]
        }
    }
}
if {[llength $feedthroughs] > 0} {
    remove_buffers {*}$feedthroughs
}

# Ungated core flops
# Every flop on the free clock joins the tap of the nearest regional gate,
# where it gets a buffer of its own in place of the gate.
set free_pins [dict create]
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match u_clock_control.u_cg_*.u_cell [$inst getName]]} {
        continue
    }
    lassign [location $inst] x y
    set nearest ""
    foreach name $gate_names {
        lassign [location $gate($name)] gx gy
        set distance [expr {hypot($x - $gx, $y - $gy)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $name
            set best $distance
        }
    }
    dict lappend free_pins $nearest [pin_name $iterm]
}

# Trunk geometry
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set split_y 0.0
foreach tunnel {0 1 2 3} {
    set split_y [expr {$split_y + [lindex [location $gate(tunnel$tunnel)] 1] / 4}]
}
set split [list $pin_x $split_y]

set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_halo - 2}] \
            [expr {[$box yMin] / double($dbu) - $macro_halo - 2}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo + 2}] \
            [expr {[$box yMax] / double($dbu) + $macro_halo + 2}]]
    }
}

proc is_blocked {x y} {
    global blocked
    foreach box $blocked {
        lassign $box llx lly urx ury
        if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
            return 1
        }
    }
    return 0
}

# Point at a distance along a path of corner points
proc point_along {path distance} {
    set previous [lindex $path 0]
    foreach point [lrange $path 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length && $length > 0} {
            set fraction [expr {$distance / $length}]
            return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
        set previous $point
    }
    return [lindex $path end]
}

proc path_length {path} {
    set total 0.0
    set previous [lindex $path 0]
    foreach point [lrange $path 1 end] {
        set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        set previous $point
    }
    return $total
}

# insert_buffer appends a number to the names it is given, so the new
# instance is taken from its return value.
proc add_buffer {cell net loads place name} {
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
        -location $place -buffer_name $name -net_name ${name}_net]]
    set output [[$inst findITerm X] getNet]
    puts [format "cts: %-28s at %7.1f %7.1f drives %s" [$inst getName] {*}$place [$output getName]]
    return $output
}

proc pin_point {pin} {
    global dbu
    set box [[[ord::get_db_block] findITerm $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_point $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# The builder's root buffers can drive up to 32 loads, beyond the kit's
# fanout limit of 8. Such a net's loads are split, in row order, among new
# buffers of at most eight loads each, and the split repeats while the net
# still has too many.
proc split_fanout {net} {
    set count 0
    while {[llength [input_pins $net]] > 8} {
        set keyed {}
        foreach pin [input_pins $net] {
            lassign [pin_point $pin] x y
            lappend keyed [list [expr {round($y / 20.0)}] $x $pin]
        }
        set keyed [lsort -real -index 1 [lsort -integer -index 0 $keyed]]
        for {set first 0} {$first < [llength $keyed]} {incr first 8} {
            set pins {}
            foreach entry [lrange $keyed $first [expr {$first + 7}]] {
                lappend pins [lindex $entry 2]
            }
            add_buffer sg13g2_buf_8 $net $pins [pin_centre $pins] [$net getName]_split
            incr count
        }
    }
    return $count
}

# A chain of equally spaced buffers along a path, the last one at its end.
# A buffer that would land on a macro or its keep-out slides along the path
# to the nearest free place. Returns the net that the last buffer drives.
proc buffer_chain {net loads path stages cell prefix} {
    set length [path_length $path]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set target [expr {$length * $stage / $stages}]
        for {set offset 0} {$offset < $length} {incr offset 5} {
            set ahead [expr {min($target + $offset, $length)}]
            set behind [expr {max($target - $offset, 0.0)}]
            if {![is_blocked {*}[point_along $path $ahead]]} {
                set place [point_along $path $ahead]
                break
            }
            if {![is_blocked {*}[point_along $path $behind]]} {
                set place [point_along $path $behind]
                break
            }
        }
        set net [add_buffer $cell $net $loads $place ${prefix}_$stage]
    }
    return $net
}

# Inferred gates
# sg13g2_slgcp_1 is weak, and the builder puts the root of a gate's subtree
# among its registers, which can be far from the gate. After extraction one
# such gate took 0.8 ns, so each inferred gate gets a buffer beside it.
foreach clock {link_tx_clk link_rx_clk utmi_clk hclk} {
    foreach net [clock_nets_below [[$block findBTerm $clock] getNet]] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} {
            add_buffer sg13g2_buf_8 $net [input_pins $net] [location [$driver getInst]] [[$driver getInst] getName]_drive
        }
    }
}

# Trunk
# Large buffers from the pin down the channel to the split point. Each load
# list is taken again before a chain, since insert_buffer moves the pins to
# the new net.
set trunk_cell sg13g2_buf_16
set all_loads {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend all_loads [pin_name $iterm]
    }
}
set entry_y [expr {$pin_y > $split_y ? $pin_y - 15 : $pin_y + 15}]
set entry_net [add_buffer $trunk_cell $core_net $all_loads [list $pin_x $entry_y] core_clk_trunk_0]
set trunk_stages [expr {max(2, int(ceil(abs($entry_y - $split_y) / 330.0)))}]
set split_net [buffer_chain $entry_net $all_loads [list [list $pin_x $entry_y] $split] $trunk_stages $trunk_cell core_clk_trunk]

# Branches
# Six branches of two stages each, an L from the split point, first along
# the channel and then along the street or band of its gate. The second
# buffer is the tap: it drives the gate and the free-clock buffer beside it.
set branch_stages 2
foreach name $gate_names {
    lassign [location $gate($name)] gx gy
    set path [list $split [list $pin_x $gy] [list $gx $gy]]
    set loads [list [pin_name [$gate($name) findITerm CLK]]]
    if {[dict exists $free_pins $name]} {
        lappend loads {*}[dict get $free_pins $name]
    }
    set tap_net($name) [buffer_chain $split_net $loads $path $branch_stages $trunk_cell core_clk_$name]
    puts [format "cts: branch %-8s %6.1f um" $name [path_length $path]]
}

# Free-clock leaves
# The tree builder skips a net that a buffer already drives, so the ungated
# flops of each tap get their leaf buffers here, at most eight flops each,
# clustered along the row order.
foreach name $gate_names {
    if {![dict exists $free_pins $name]} {
        continue
    }
    set pins [dict get $free_pins $name]
    lassign [location $gate($name)] gx gy
    set free_net($name) [add_buffer sg13g2_buf_8 $tap_net($name) $pins [list $gx $gy] core_clk_${name}_free]
    set keyed {}
    foreach pin $pins {
        lassign [location [$block findInst [file dirname $pin]]] x y
        lappend keyed [list [expr {round($y / 20.0)}] $x $y $pin]
    }
    set keyed [lsort -real -index 1 [lsort -integer -index 0 $keyed]]
    set clusters [expr {int(ceil([llength $keyed] / 8.0))}]
    set size [expr {int(ceil(double([llength $keyed]) / $clusters))}]
    for {set first 0} {$first < [llength $keyed]} {incr first $size} {
        set members [lrange $keyed $first [expr {$first + $size - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        set leaf_pins {}
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
            lappend leaf_pins [lindex $member 3]
        }
        add_buffer sg13g2_buf_8 $free_net($name) $leaf_pins \
            [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] core_clk_${name}_leaf
    }
    puts "cts: [llength $pins] ungated flops on the $name tap, $clusters leaf buffers"
}
detailed_placement

# Regional trees
# Below each gate an ordinary tree. A net behind a gate that is left off
# the list would get no tree.
set tree_names {}
foreach name $gate_names {
    foreach net [clock_nets_below [[$gate($name) findITerm GCLK] getNet]] {
        lappend tree_names [$net getName]
    }
}
estimate_parasitics -placement
# The names go as one plain string, because a list quotes the escaped
# brackets of clk_tunnel\[N\] in braces and the tree builder then finds no net.
clock_tree_synthesis -clk_nets [join $tree_names " "] {*}$tree_options
repair_clock_nets

# Gate drivers
# The builder puts its root buffer at the centre of the region's sinks, up
# to 500 um from the gate, and the gate cell (sg13g2_slgcp_1) then drives
# that wire with a 1.2 ns edge. A strong buffer beside each gate takes the
# wire instead.
foreach name $gate_names {
    set gated_net [[$gate($name) findITerm GCLK] getNet]
    add_buffer sg13g2_buf_16 $gated_net [input_pins $gated_net] [location $gate($name)] core_clk_${name}_drive
}

# Fanout limit on the clock nets
set splits 0
foreach port {core_clk link_tx_clk link_rx_clk utmi_clk hclk} {
    foreach net [clock_nets_below [[$block findBTerm $port] getNet]] {
        incr splits [split_fanout $net]
    }
}
puts "cts: $splits buffers split clock nets over the fanout limit"
detailed_placement

# Latency balance
# Regions of very different size get trees of different depth, the
# free-clock leaves are shallower still, and the builder hangs macros and
# clock gates on a shallow tree of their own. Every such group gets a chain
# of pad buffers at its root that brings its mean latency at the slow corner
# within half a stage of its clock's target, so that skew stays within the
# limit. A macro is a group of its own, padded at its clock pin.
set_propagated_clock [all_clocks]

proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] eq $corner && [lindex $tag 4] eq "^"} {
            set arrival [$path arrival]
        }
    }
    $paths finish
    return $arrival
}

# Register and macro clock pins below a net; macros only with macros set
proc sink_pins {root {macros 0}} {
    set pins {}
    foreach net [clock_nets_below $root] {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master findMTerm GCLK] eq "NULL"
                && ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]
                && (!$macros || [$master isBlock])} {
                lappend pins [pin_name $iterm]
            }
        }
    }
    return $pins
}

# Mean, earliest and latest arrival of each group at the slow corner, in ns
proc mean_latencies {groups} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set latencies {}
    foreach group $groups {
        set arrivals {}
        foreach pin [dict get $group sinks] {
            set arrival [clock_arrival [get_pins $pin] slow]
            if {$arrival ne ""} {
                lappend arrivals [expr {$arrival * 1e9}]
            }
        }
        if {[llength $arrivals] == 0} {
            set arrivals 0.0
        }
        dict set latencies [dict get $group label] [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $latencies
}

# Pads go between the root's driver and the group's loads on it, the newest
# one nearest the driver. A pad that drives registers itself is a stronger
# cell among them, to hold the clock slew at the pins. Returns the group with
# its new head and pads.
proc add_pads {group count} {
    dict with group {
        for {set pad 0} {$pad < $count} {incr pad} {
            if {[llength $pads] == 0 && $head eq $sinks} {
                set output [add_buffer sg13g2_buf_8 $root $head [pin_centre $head] ${label}_pad]
            } else {
                set output [add_buffer sg13g2_buf_4 $root $head $place ${label}_pad]
            }
            set name [[[$output getFirstOutput] getInst] getName]
            lappend pads $name
            set head [list $name/A]
        }
    }
    return $group
}

# Labels get a serial number, since leaves of one clock share a prefix.
set group_serial 0
proc make_group {clock label root head place sinks} {
    global group_serial
    incr group_serial
    return [dict create clock $clock label ${label}_$group_serial root $root head $head place $place sinks $sinks pads {}]
}

proc sink_pins_on {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master findMTerm GCLK] eq "NULL"
            && ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
            lappend pins [pin_name $iterm]
        }
    }
    return $pins
}

proc macro_groups {clock root} {
    set groups {}
    foreach pin [sink_pins $root 1] {
        set iterm [[ord::get_db_block] findITerm $pin]
        set label [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
        lappend groups [make_group $clock $label [$iterm getNet] [list $pin] [pin_point $pin] [list $pin]]
    }
    return $groups
}

# Leaf slew
# Small trees and the builder's upper levels reach some registers over a
# long wire, and sign-off allows 150 ps at their clock pins at the typical
# corner. Such registers get buffers of their own, four to a buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_buffers 0
foreach port {core_clk link_tx_clk link_rx_clk utmi_clk hclk} {
    foreach net [clock_nets_below [[$block findBTerm $port] getNet]] {
        set slow_pins {}
        foreach pin [sink_pins_on $net] {
            if {[get_property [get_pins $pin] slew_max] > 0.2} {
                lappend slow_pins $pin
            }
        }
        if {[llength $slow_pins] == 0} {
            continue
        }
        set keyed {}
        foreach pin $slow_pins {
            lassign [pin_point $pin] x y
            lappend keyed [list [expr {round($y / 20.0)}] $x $pin]
        }
        set keyed [lsort -real -index 1 [lsort -integer -index 0 $keyed]]
        for {set first 0} {$first < [llength $keyed]} {incr first 4} {
            set pins {}
            foreach entry [lrange $keyed $first [expr {$first + 3}]] {
                lappend pins [lindex $entry 2]
            }
            add_buffer sg13g2_buf_8 $net $pins [pin_centre $pins] [$net getName]_leaf
            incr leaf_buffers
        }
    }
}
puts "cts: $leaf_buffers buffers for registers with slow clock edges"
detailed_placement

# Groups of core_clk
set groups {}
foreach name $gate_names {
    set root [[$gate($name) findITerm GCLK] getNet]
    set sinks {}
    foreach pin [sink_pins $root] {
        if {![[[[$block findITerm $pin] getInst] getMaster] isBlock]} {
            lappend sinks $pin
        }
    }
    lappend groups [make_group core_clk core_clk_$name $root [input_pins $root] [location $gate($name)] $sinks]
    lappend groups {*}[macro_groups core_clk $root]
    if {[info exists free_net($name)]} {
        lappend groups [make_group core_clk core_clk_${name}_free $free_net($name) [input_pins $free_net($name)] \
            [location $gate($name)] [sink_pins $free_net($name)]]
    }
}

# Groups of the ordinary trees
# The builder balances these trees as a whole, but its register tree spans
# the die and leaves early leaves behind. Each net that drives registers or
# macros is a group here, padded on its register pins only.
foreach clock {link_tx_clk link_rx_clk utmi_clk hclk} {
    foreach net [clock_nets_below [[$block findBTerm $clock] getNet]] {
        set pins [sink_pins_on $net]
        if {[llength $pins] == 0} {
            continue
        }
        set driver [$net getFirstOutput]
        set place [expr {$driver eq "NULL" ? [location [[$block findITerm [lindex $pins 0]] getInst]] \
            : [location [$driver getInst]]}]
        lappend groups [make_group $clock ${clock}_leaf $net $pins $place $pins]
    }
}
puts "cts: [llength $groups] groups to balance"

# Targets
# The core groups are brought up to the deepest one. In the ordinary trees
# lifting every leaf to the deepest one would break the insertion target, so
# a leaf is lifted only as far as its earliest pin needs to come within
# 0.4 ns of the clock's latest pin, and never past that latest pin.
proc targets {groups latencies} {
    set found {}
    foreach group $groups {
        set clock [dict get $group clock]
        lassign [dict get $latencies [dict get $group label]] mean earliest latest
        set value [expr {$clock eq "core_clk" ? $mean : $latest}]
        if {![dict exists $found $clock] || $value > [dict get $found $clock]} {
            dict set found $clock $value
        }
    }
    return $found
}

# The SRAMs want about 1 ns of hold on address and data at the slow corner,
# and their read data had about 1 ns to spare at most, while the address had
# 5 ns. Their core_clk pins are clocked 0.9 ns ahead of the registers, which
# saves most of the hold buffers in front of them and gives the read path
# the same time.
set macro_lead 0.9

# A pad stage (sg13g2_buf_4 into the next pad) takes about 0.125 ns at the
# slow corner, more where it drives a macro pin, and the first pad also
# unloads a weak driver. Two more rounds correct the count both ways from
# the delay that each group's pads gave.
set stage 0.125
set before [mean_latencies $groups]
set target [targets $groups $before]
set latencies $before
for {set round 0} {$round < 3} {incr round} {
    set balanced {}
    foreach group $groups {
        set label [dict get $group label]
        set clock [dict get $group clock]
        lassign [dict get $latencies $label] mean earliest latest
        set pad_count [llength [dict get $group pads]]
        set step $stage
        set start [lindex [dict get $before $label] 0]
        if {$pad_count > 0 && $mean > $start} {
            set step [expr {max(0.05, ($mean - $start) / $pad_count)}]
        }
        set goal [dict get $target $clock]
        if {$clock eq "core_clk" && [string match *u_macro* $label]} {
            set goal [expr {$goal - $macro_lead}]
        }
        if {$clock eq "core_clk"} {
            set count [expr {int(round(($goal - $mean) / $step))}]
        } else {
            set lift [expr {int(ceil(($goal - 0.4 - $earliest) / $step - 0.2))}]
            set room [expr {int(floor(($goal - $latest) / $step + 0.2))}]
            set count [expr {$latest > $goal + 0.06 ? -1 : max(0, min($lift, $room))}]
        }
        if {$count > 0} {
            set group [add_pads $group $count]
        } elseif {$count < 0 && $pad_count > 0} {
            set surplus [lrange [dict get $group pads] end-[expr {min(-$count, $pad_count) - 1}] end]
            set head [input_pins [[[$block findInst [lindex $surplus 0]] findITerm X] getNet]]
            remove_buffers {*}$surplus
            dict set group pads [lrange [dict get $group pads] 0 end-[llength $surplus]]
            dict set group head $head
        }
        lappend balanced $group
    }
    set groups $balanced
    set latencies [mean_latencies $groups]
}
set total_pads 0
foreach group $groups {
    set label [dict get $group label]
    set pad_count [llength [dict get $group pads]]
    incr total_pads $pad_count
    if {[dict get $group clock] eq "core_clk"} {
        puts [format "cts: %-32s mean latency %.3f ns, %2d pad buffers, now %.3f ns" $label \
            [lindex [dict get $before $label] 0] $pad_count [lindex [dict get $latencies $label] 0]]
    }
}
puts "cts: $total_pads pad buffers in [llength $groups] groups"
detailed_placement

# Root delay of the ordinary trees
# In shift one test clock drives all five trees, so the crossings and the
# port registers see the difference of the trees' latencies as skew. Each
# ordinary tree is delayed as a whole at its port, by a chain of buffers,
# to the mean latency of core_clk. Two rounds correct the stage count.
proc clock_means {groups latencies} {
    set sums [dict create]
    foreach group $groups {
        set clock [dict get $group clock]
        set count [llength [dict get $group sinks]]
        dict incr counts $clock $count
        set mean [lindex [dict get $latencies [dict get $group label]] 0]
        dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $mean * $count}]
    }
    set means [dict create]
    dict for {clock sum} $sums {
        dict set means $clock [expr {$sum / max(1, [dict get $counts $clock])}]
    }
    return $means
}

set root_stage 0.1
set root_pads [dict create]
for {set round 0} {$round < 2} {incr round} {
    set means [clock_means $groups [mean_latencies $groups]]
    set core_mean [dict get $means core_clk]
    foreach clock {link_tx_clk link_rx_clk utmi_clk hclk} {
        set count [expr {int(round(($core_mean - [dict get $means $clock]) / $root_stage))}]
        set port_net [[$block findBTerm $clock] getNet]
        set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
        set place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
            [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
        for {set pad 0} {$pad < $count} {incr pad} {
            add_buffer sg13g2_buf_8 $port_net [input_pins $port_net] $place ${clock}_root
            dict incr root_pads $clock
        }
    }
    detailed_placement
}
set means [clock_means $groups [mean_latencies $groups]]
dict for {clock mean} $means {
    puts [format "cts: %-12s mean latency %.3f ns, %d root buffers" $clock $mean \
        [expr {[dict exists $root_pads $clock] ? [dict get $root_pads $clock] : 0}]]
}

write_db $build_dir/3_cts.tree.odb

# Timing with the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $func_sdc
estimate_parasitics -placement

# Electrical repair
# Placement held scan_en and test_mode at 0, which left their nets without
# buffers (scan_en reaches every scan flop). Here they are free, so they get
# a buffer tree like any other net.
repair_design

# Setup repair in the functional view
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
detailed_placement

# Hold repair
# Scan shift paths need hold repair as well, so the test controls are freed.
# The SRAMs want about 1 ns of hold on address and data at the slow corner,
# which only delay cells give at a sensible area.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/3_cts.odb

# Reports
set report_dir $build_dir/reports
file mkdir $report_dir
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/3_cts_hold.rpt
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
            puts [format "cts: %-5s %-12s %-5s WNS %8.3f ns  TNS %10.3f ns" $corner $clock_name \
                [expr {$kind eq "max" ? "setup" : "hold"}] $worst $total]
        }
    }
}
report_design_area
