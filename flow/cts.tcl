source [file join [file dirname [info script]] setup.tcl]

load_stage $build_dir/2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Tree settings
# In shift one test clock drives all five ports, so every sink of every
# clock aims at the same arrival at the slow corner. The kit's fanout limit
# of 8 holds on clock nets too.
set clock_ports {core_clk utmi_clk link_tx_clk link_rx_clk hclk}
set clock_target 2.35
set max_fanout 8
set trunk_cell sg13g2_buf_16
set trunk_stage_length 600.0

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_point {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_point {port} {
    global block dbu
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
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

# Macros and their keep-outs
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

# A place on a macro or its keep-out moves to the nearest edge of it.
proc free_place {place} {
    global blocked
    lassign $place x y
    foreach box $blocked {
        lassign $box llx lly urx ury
        if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
            set moves [list [list [expr {$x - $llx}] $llx $y] [list [expr {$urx - $x}] $urx $y] \
                [list [expr {$y - $lly}] $x $lly] [list [expr {$ury - $y}] $x $ury]]
            lassign [lindex [lsort -real -index 0 $moves] 0] - x y
        }
    }
    return [list $x $y]
}

# insert_buffer appends a number to the names it is given, so the new
# instance is taken from its return value. Returns the new net.
proc add_buffer {cell net loads place name {verbose 0}} {
    set place [free_place $place]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
        -location $place -buffer_name $name -net_name ${name}_net]]
    set output [[$inst findITerm X] getNet]
    if {$verbose} {
        puts [format "cts: %-28s at %7.1f %7.1f drives %s" [$inst getName] {*}$place [$output getName]]
    }
    return $output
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

# Trunk nets get the double-width rule below.
set trunk_nets {}

# A chain of equally spaced trunk buffers along a path, the last one at its
# end, at least one and about one for each stage length. The loads move to the last buffer, whose net is
# returned.
proc buffer_chain {net loads path prefix {stages 0}} {
    global trunk_cell trunk_stage_length trunk_nets
    set length [path_length $path]
    if {$stages == 0} {
        set stages [expr {max(1, int(round($length / $trunk_stage_length)))}]
    }
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set net [add_buffer $trunk_cell $net $loads [point_along $path [expr {$length * $stage / $stages}]] \
            ${prefix}_$stage 1]
        lappend trunk_nets $net
    }
    return $net
}

# Clock gates and inverters pass the clock on, and the net behind one is a
# tree of its own.
proc clock_output {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK" ? [$inst findITerm GCLK] : "NULL"}]
    }
    if {[regexp {^sg13g2_inv_[0-9]+$} [$master getName]]} {
        return [$inst findITerm Y]
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

# Buffers left on the clock nets by synthesis or placement
proc clock_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [expr {[is_buffer $inst] ? [$inst findITerm X] : [clock_output $iterm]}]
        if {[is_buffer $inst]} {
            lappend found [$inst getName]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[clock_buffers [$output getNet]]
        }
    }
    return $found
}

set old_buffers {}
foreach port $clock_ports {
    lappend old_buffers {*}[clock_buffers [[$block findBTerm $port] getNet]]
}
if {[llength $old_buffers] > 0} {
    remove_buffers {*}$old_buffers
}
puts "cts: [llength $old_buffers] buffers removed from the clock nets"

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

# Ungated core loads
# Every other load of core_clk joins the tap of the nearest regional gate,
# where a buffer stands in for the gate.
set free_pins [dict create]
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match u_clock_control.u_cg_*.u_cell [$inst getName]]} {
        continue
    }
    lassign [iterm_point $iterm] x y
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

# Core trunk
# From the pin down the channel to the split point level with the middle of
# the tunnel gates.
lassign [port_point core_clk] pin_x pin_y
set split_y 0.0
foreach tunnel {0 1 2 3} {
    set split_y [expr {$split_y + [lindex [location $gate(tunnel$tunnel)] 1] / 4}]
}
set split [list $pin_x $split_y]
lappend trunk_nets $core_net
set entry_y [expr {$pin_y > $split_y ? $pin_y - 15 : $pin_y + 15}]
set entry_net [buffer_chain $core_net [input_pins $core_net] [list [list $pin_x $pin_y] [list $pin_x $entry_y]] core_clk_entry]
set split_net [buffer_chain $entry_net [input_pins $entry_net] [list [list $pin_x $entry_y] $split] core_clk_trunk]

# Core branches
# Six branches of two stages each, an L from the split point along the
# channel and then along the street or band of the gate. The last buffer is
# the tap, which drives the gate and the free-clock buffer beside it.
foreach name $gate_names {
    lassign [location $gate($name)] gx gy
    set path [list $split [list $pin_x $gy] [list $gx $gy]]
    set loads [list [pin_name [$gate($name) findITerm CLK]]]
    if {[dict exists $free_pins $name]} {
        lappend loads {*}[dict get $free_pins $name]
    }
    set tap_net($name) [buffer_chain $split_net $loads $path core_clk_$name 2]
    puts [format "cts: branch %-8s %6.1f um" $name [path_length $path]]
    if {[dict exists $free_pins $name]} {
        set free_net($name) [add_buffer sg13g2_buf_8 $tap_net($name) [dict get $free_pins $name] [location $gate($name)] \
            core_clk_${name}_free 1]
    }
}

# utmi_clk trunk
# From the south pin into the proxy band, along the band to the four proxy
# taps, and up the channel to the four tunnel slices. A sink in the band
# belongs to the proxy of its quarter of the core width, any other to the
# slice of the nearest tunnel gate. Each tap sits at the centre of its sinks.
set utmi_net [$block findNet utmi_clk]
set core_box [$block getCoreArea]
set core_llx [expr {[$core_box xMin] / double($dbu)}]
set core_width [expr {([$core_box xMax] - [$core_box xMin]) / double($dbu)}]
set band_top Inf
foreach box $blocked {
    set band_top [expr {min($band_top, [lindex $box 1])}]
}
set utmi_loads [dict create]
foreach iterm [$utmi_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [iterm_point $iterm] x y
    if {$y < $band_top} {
        set tap proxy[expr {min(3, max(0, int(($x - $core_llx) / ($core_width / 4))))}]
    } else {
        set best Inf
        foreach tunnel {0 1 2 3} {
            lassign [location $gate(tunnel$tunnel)] gx gy
            if {hypot($x - $gx, $y - $gy) < $best} {
                set best [expr {hypot($x - $gx, $y - $gy)}]
                set tap slice$tunnel
            }
        }
    }
    dict lappend utmi_loads $tap [list [pin_name $iterm] $x $y]
}
foreach tap [dict keys $utmi_loads] {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach load [dict get $utmi_loads $tap] {
        lassign $load pin x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins $pin
    }
    set count [llength $pins]
    set tap_place($tap) [free_place [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    set tap_pins($tap) $pins
}

lassign [port_point utmi_clk] utmi_x utmi_y
set band_y 0.0
set proxies [lsort [lsearch -all -inline [dict keys $utmi_loads] proxy*]]
foreach tap $proxies {
    set band_y [expr {$band_y + [lindex $tap_place($tap) 1] / [llength $proxies]}]
}
set band_split [list $utmi_x $band_y]
lappend trunk_nets $utmi_net
set band_net [buffer_chain $utmi_net [input_pins $utmi_net] [list [list $utmi_x $utmi_y] $band_split] utmi_clk_trunk]
foreach tap $proxies {
    lassign $tap_place($tap) tx ty
    set path [list $band_split [list $tx $band_y] $tap_place($tap)]
    set utmi_tap_net($tap) [buffer_chain $band_net $tap_pins($tap) $path utmi_clk_$tap]
    puts [format "cts: branch %-8s %6.1f um" $tap [path_length $path]]
}

# Slices by rows, south first. The channel trunk climbs from row to row.
set slices {}
foreach tap [lsearch -all -inline [dict keys $utmi_loads] slice*] {
    lappend slices [list $tap {*}$tap_place($tap)]
}
set slices [lsort -real -index 2 $slices]
set rows {}
foreach slice $slices {
    if {[llength $rows] > 0 && abs([lindex $slice 2] - [lindex [lindex $rows end] 0 2]) < 200} {
        lset rows end [concat [lindex $rows end] [list $slice]]
    } else {
        lappend rows [list $slice]
    }
}
set from_net $band_net
set from_point $band_split
set path_head [list $band_split [list $pin_x $band_y]]
for {set row 0} {$row < [llength $rows]} {incr row} {
    set row_y 0.0
    set loads {}
    foreach later_row [lrange $rows $row end] {
        foreach slice $later_row {
            lappend loads {*}$tap_pins([lindex $slice 0])
        }
    }
    foreach slice [lindex $rows $row] {
        set row_y [expr {$row_y + [lindex $slice 2] / [llength [lindex $rows $row]]}]
    }
    set row_point [list $pin_x $row_y]
    set row_net [buffer_chain $from_net $loads [concat $path_head [list $row_point]] utmi_clk_row$row]
    foreach slice [lindex $rows $row] {
        lassign $slice tap tx ty
        set path [list $row_point [list $tx $row_y] [list $tx $ty]]
        set utmi_tap_net($tap) [buffer_chain $row_net $tap_pins($tap) $path utmi_clk_$tap]
        puts [format "cts: branch %-8s %6.1f um" $tap [expr {[path_length $path] + [path_length [concat $path_head [list $row_point]]]}]]
    }
    set from_net $row_net
    set path_head [list $row_point]
}

# Subtrees
# Below a root net the sinks are clustered level by level, at most eight
# to a buffer, so that every sink has the same number of stages above it.
# A gate or inverter on the net is built first and joins the level of its
# own depth plus one. Each level's clusters may span twice as far as the
# last one, up to 1,000 um, and the last buffer drives the root's top level
# from beside the root driver.
set leaf_span 200.0
set max_span 1000.0
set reach 500.0
set skip_length 1300.0
set cell_load {sg13g2_buf_4 0.03 sg13g2_buf_8 0.2 sg13g2_buf_16 Inf}
array set input_cap {sg13g2_buf_4 0.0035 sg13g2_buf_8 0.008 sg13g2_buf_16 0.016}
set wire_cap 0.000145

proc bounds {points} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc span {points} {
    lassign [bounds $points] llx lly urx ury
    return [expr {$urx - $llx + $ury - $lly}]
}

proc radius {points place} {
    lassign $place x y
    set farthest 0.0
    foreach point $points {
        set farthest [expr {max($farthest, abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y))}]
    }
    return $farthest
}

proc centre {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Items are {pin x y height capacitance climbed}. Clusters are cut along
# their longer side, at the median by count where there are too many and
# at the widest gap where they spread too far.
proc partition {items limit} {
    global max_fanout
    set count [llength $items]
    if {$count <= 1 || ($count <= $max_fanout && [span $items] <= $limit)} {
        return [list $items]
    }
    lassign [bounds $items] llx lly urx ury
    set axis [expr {$urx - $llx >= $ury - $lly ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    if {$count > $max_fanout} {
        set clusters [expr {int(ceil(double($count) / $max_fanout))}]
        set cut [expr {int(round(double($count) * int(ceil($clusters / 2.0)) / $clusters))}]
    } else {
        set cut 1
        set widest -1.0
        for {set index 1} {$index < $count} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
    }
    return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $limit] [partition [lrange $sorted $cut end] $limit]]
}

# Load of a buffer: its pins and a wire of 1.3 times the bounding box with
# the driver
proc tree_load {items place} {
    global wire_cap
    set load 0.0
    foreach item $items {
        set load [expr {$load + [lindex $item 4]}]
    }
    return [expr {$load + $wire_cap * 1.3 * [span [concat $items [list [list - {*}$place]]]]}]
}

# The smallest buffer whose load stays within its share
proc tree_cell {items place} {
    global cell_load
    set load [tree_load $items $place]
    foreach {cell limit} $cell_load {
        if {$load <= $limit} {
            return $cell
        }
    }
}

# Share of the way to the root that a lone item climbs at a level: an equal
# share of the levels left, and at the first level no more than the leaf
# reach, so that a register never hangs on a long leaf wire. On signoff-9 a
# lone synchronizer of the slot-free FIFO of slice 3 sat 300 um from its
# leaf buffer, and its clock pin was the one over the slew limit (154 ps at
# typical).
set leaf_reach 80.0
proc climb_share {level levels x y root_x root_y} {
    global leaf_reach
    set share [expr {1.0 / max(1, $levels - $level + 1)}]
    set distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
    if {$level == 1 && $share * $distance > $leaf_reach} {
        set share [expr {$leaf_reach / $distance}]
    }
    return $share
}

# Levels of a tree on these items, by the same clustering and climbing,
# for a tree deep enough for steps of at most the reach
proc tree_levels {items place} {
    global max_fanout leaf_span max_span reach
    lassign $place root_x root_y
    set levels [expr {int(ceil([radius $items $place] / $reach))}]
    set level 1
    while {1} {
        set current {}
        set rest {}
        foreach item $items {
            if {[lindex $item 3] < $level} {
                lappend current $item
            } else {
                lappend rest $item
            }
        }
        if {[llength $rest] == 0 && [llength $current] <= $max_fanout && $level >= $levels
            && [radius $current $place] <= $leaf_span * 2 ** ($level - 1)} {
            return $level
        }
        set items $rest
        foreach cluster [partition $current [expr {min($leaf_span * 2 ** ($level - 1), $max_span)}]] {
            lassign [centre $cluster] x y
            if {[llength $cluster] == 1} {
                set share [climb_share $level $levels $x $y $root_x $root_y]
                set x [expr {$x + $share * ($root_x - $x)}]
                set y [expr {$y + $share * ($root_y - $y)}]
            }
            lappend items [list - $x $y $level 0]
        }
        incr level
    }
}

# Groups: every root net with the sinks below it, for balancing
set groups {}
set buffer_count 0

proc build_tree {net place label depth} {
    set items {}
    set sinks {}
    set item_sinks [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [clock_output $iterm]
        lassign [iterm_point $iterm] x y
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lassign [build_tree [$output getNet] [location $inst] [$inst getName] [expr {$depth + 1}]] height below
            incr height
        } else {
            set height 0
            set below [list [pin_name $iterm]]
        }
        lappend sinks {*}$below
        dict set item_sinks [pin_name $iterm] $below
        lappend items [list [pin_name $iterm] $x $y $height 0.004 0.0]
    }
    if {[llength $items] == 0} {
        return [list 0 {}]
    }
    return [build_levels $net $place $label $depth $items $sinks]
}

proc build_levels {net place label depth items sinks} {
    global max_fanout leaf_span max_span reach skip_length input_cap groups buffer_count

    # A lone item climbs toward the root by an equal share of the way at
    # each level left, so that an outlying sink gets repeaters instead of
    # one long wire at the top. The tree is made deep enough for steps of
    # at most the reach.
    lassign $place root_x root_y
    set levels [tree_levels $items $place]
    set level 1
    while {1} {
        set current {}
        set rest {}
        foreach item $items {
            if {[lindex $item 3] < $level} {
                lappend current $item
            } else {
                lappend rest $item
            }
        }
        if {[llength $rest] == 0 && [llength $current] <= $max_fanout && $level >= $levels
            && [radius $current $place] <= $leaf_span * 2 ** ($level - 1)} {
            set cell [tree_cell $current $place]
            set pins {}
            foreach item $current {
                lappend pins [lindex $item 0]
            }
            set top [add_buffer $cell $net $pins $place ${label}_drive]
            incr buffer_count
            break
        }
        set items $rest
        foreach cluster [partition $current [expr {min($leaf_span * 2 ** ($level - 1), $max_span)}]] {
            set point [centre $cluster]
            set cell ""
            set height $level
            set climbed 0.0
            if {[llength $cluster] == 1} {
                lassign $point x y
                set share [climb_share $level $levels $x $y $root_x $root_y]
                set point [list [expr {$x + $share * ($root_x - $x)}] [expr {$y + $share * ($root_y - $y)}]]
                set step [expr {$share * (abs($root_x - $x) + abs($root_y - $y))}]
                if {$step > 250} {
                    set cell sg13g2_buf_16
                } elseif {$step > 100} {
                    set cell sg13g2_buf_8
                }
                # A long climb loses about a stage in wire delay for every
                # skip length, so it skips a level.
                set climbed [expr {[lindex $cluster 0 5] + $step}]
                if {$climbed >= $skip_length} {
                    incr height
                    set climbed [expr {$climbed - $skip_length}]
                }
            }
            set point [free_place $point]
            if {$cell eq ""} {
                set cell [tree_cell $cluster $point]
            }
            set pins {}
            foreach item $cluster {
                lappend pins [lindex $item 0]
            }
            set output [add_buffer $cell $net $pins $point ${label}_l$level]
            set inst [[$output getFirstOutput] getInst]
            lappend items [list [pin_name [$inst findITerm A]] {*}$point $height $input_cap($cell) $climbed]
            incr buffer_count
        }
        incr level
    }
    lappend groups [dict create label $label net $net top $top place $place depth $depth sinks $sinks pads {}]
    return [list $level $sinks]
}

set roots {}
foreach name $gate_names {
    lappend roots [list [[$gate($name) findITerm GCLK] getNet] [location $gate($name)] core_clk_$name]
    if {[info exists free_net($name)]} {
        lappend roots [list $free_net($name) [location $gate($name)] core_clk_${name}_free]
    }
}
foreach tap [lsort [array names utmi_tap_net]] {
    lappend roots [list $utmi_tap_net($tap) $tap_place($tap) utmi_clk_$tap]
}
foreach port {link_tx_clk link_rx_clk hclk} {
    lappend roots [list [[$block findBTerm $port] getNet] [port_point $port] $port]
}
foreach root $roots {
    lassign $root net place label
    lassign [build_tree $net $place $label 0] height sinks
    puts [format "cts: %-24s %5d sinks, %d levels" $label [llength $sinks] $height]
}
puts "cts: $buffer_count tree buffers"
detailed_placement

# Long tree nets
# A tree net whose pins spread over more than the long span is wired like
# the trunk, on Metal4 and Metal5 at double width. Each proxy gate in the pad
# band also clocks FIFO storage rows in the slices, up to 2.3 mm away: on
# signoff-9 the latest utmi_clk sinks (2.82 ns) hung below a 1.7 mm net of
# that tree with a 0.405 ns slew at its end, and the global router keeps
# other tree nets on Metal2 and Metal3. A tree trial with chains of large
# buffers to such far loads instead put them near 3.8 ns.
set long_span 500.0
proc net_spread {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [list - {*}[iterm_point $iterm]]
    }
    return [expr {[llength $points] > 1 ? [span $points] : 0.0}]
}
proc long_tree_nets {net} {
    global long_span trunk_nets
    set found 0
    if {$net ni $trunk_nets && [net_spread $net] > $long_span} {
        lappend trunk_nets $net
        incr found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [expr {[is_buffer $inst] ? [$inst findITerm X] : [clock_output $iterm]}]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            incr found [long_tree_nets [$output getNet]]
        }
    }
    return $found
}
set long_count 0
foreach port $clock_ports {
    incr long_count [long_tree_nets [[$block findBTerm $port] getNet]]
}
puts "cts: $long_count tree nets over $long_span um on the trunk rule"

# Trunk rule and layers
# The trunks and branches are wired at twice the width and spacing on
# Metal4 and Metal5. Only the trunk and branch nets are marked as clock
# nets, so that the global router keeps them and no other net to the clock
# layers of the global-route adjustments. A buffer inserted on a net takes
# over its rule and type, so the marks are set again after the pads.
create_ndr -name clock_trunk -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
set trunk_nets [lsort -unique $trunk_nets]
proc mark_nets {net} {
    global trunk_nets
    if {$net in $trunk_nets} {
        $net setSigType CLOCK
        assign_ndr -ndr clock_trunk -net [$net getName]
    } else {
        $net setSigType SIGNAL
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [expr {[is_buffer $inst] ? [$inst findITerm X] : [clock_output $iterm]}]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            mark_nets [$output getNet]
        }
    }
}
foreach port $clock_ports {
    mark_nets [[$block findBTerm $port] getNet]
}
puts "cts: [llength $trunk_nets] trunk nets on the double-width rule"

# Global route
# The trees are balanced on global-route parasitics. The placement estimate
# gives every clock net the wire values of Metal2 and Metal3, which made a
# 1.4 mm trunk net 0.2 ns slower than on double-width Metal4 and the long
# upper nets of the link_rx_clk tree up to 0.15 ns slower than the global
# route found them. Changes after this route are routed incrementally.
source $flow_dir/grt_adjust.tcl
global_route -congestion_iterations 50 -allow_congestion
set_propagated_clock [all_clocks]

proc start_changes {} {
    global_route -start_incremental
}

proc finish_changes {} {
    detailed_placement
    if {[catch {global_route -end_incremental} message]} {
        puts "cts: incremental global route stopped: $message"
    }
}

# Arrivals
# Latest rising arrival at a pin, in ns
proc clock_arrival {pin {corner slow}} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] eq $corner && [lindex $tag 4] eq "^"} {
            set arrival [expr {[$path arrival] * 1e9}]
        }
    }
    $paths finish
    return $arrival
}

proc update_arrivals {} {
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
}

proc latest_arrival {pins} {
    set latest ""
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    return $latest
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Pads go at a root, between its driver and its loads, so that the whole
# group below moves. Each one drives a single buffer input.
set pad_stage 0.12
proc add_pads {net place count label} {
    set pads {}
    for {set pad 0} {$pad < $count} {incr pad} {
        set output [add_buffer sg13g2_buf_4 $net [input_pins $net] $place ${label}_pad]
        lappend pads [[[$output getFirstOutput] getInst] getName]
    }
    return $pads
}

# Gate arrivals
# Where the six regional gates spread by more than a pad, the early ones get
# pads at their clock pins.
update_arrivals
set gate_arrivals {}
foreach name $gate_names {
    lappend gate_arrivals [clock_arrival [pin_name [$gate($name) findITerm CLK]]]
}
set latest_gate [tcl::mathfunc::max {*}$gate_arrivals]
start_changes
set gate_spread [expr {$latest_gate - [tcl::mathfunc::min {*}$gate_arrivals]}]
foreach name $gate_names arrival $gate_arrivals {
    set count [expr {$gate_spread > $pad_stage ? int(round(($latest_gate - $arrival) / $pad_stage)) : 0}]
    if {$count > 0} {
        set clock_pin [pin_name [$gate($name) findITerm CLK]]
        for {set pad 0} {$pad < $count} {incr pad} {
            set net [[$block findITerm $clock_pin] getNet]
            add_buffer sg13g2_buf_4 $net [list $clock_pin] [location $gate($name)] core_clk_${name}_gate_pad
        }
    }
    puts [format "cts: gate %-8s %.3f ns, %d pads" $name $arrival $count]
}
finish_changes

# Balance
# Groups are lifted to the target from the top down, the roots below the
# trunks first and then the gates below them, each in two rounds: the
# second corrects the count from the delay that the first round's pads gave.
# No pad takes a group's latest sink past the cap: on signoff-9 the tunnel 1
# group got four pads for its mean, its deep rows then arrived at 2.70 ns on
# the routed database, and core_clk met neither its insertion nor its skew
# limit. The early parts of a capped group are lifted below.
set clock_cap 2.55
set max_depth 0
foreach group $groups {
    set max_depth [expr {max($max_depth, [dict get $group depth])}]
}
# The target is raised to the latest root below the trunks where that one
# is later, so that no root stays behind the others.
update_arrivals
set target $clock_target
foreach group $groups {
    if {[dict get $group depth] == 0} {
        set mean [mean_arrival [dict get $group sinks]]
        if {$mean ne "" && $mean > $target} {
            set target $mean
            set latest_root [dict get $group label]
        }
    }
}
if {$target > $clock_target} {
    puts [format "cts: target raised to %.3f ns by %s" $target $latest_root]
}
set total_pads 0
for {set depth 0} {$depth <= $max_depth} {incr depth} {
    for {set round 0} {$round < 2} {incr round} {
        update_arrivals
        start_changes
        set balanced {}
        foreach group $groups {
            if {[dict get $group depth] == $depth} {
                set mean [mean_arrival [dict get $group sinks]]
                set pads [dict get $group pads]
                if {$round == 0} {
                    dict set group before $mean
                }
                set step $pad_stage
                if {[llength $pads] > 0 && $mean > [dict get $group before]} {
                    set step [expr {max(0.06, ($mean - [dict get $group before]) / [llength $pads])}]
                }
                # The first round stops short of the target, so that the second
                # only adds. Removing pads during the incremental route crashed
                # the global router (remove_buffers on synth-7).
                if {$mean ne ""} {
                    set share [expr {$round == 0 ? 0.8 : 1.0}]
                    set count [expr {int(floor($share * ($target - $mean) / $step + ($round == 0 ? 0.0 : 0.5)))}]
                    set room [expr {int(floor(($clock_cap - [latest_arrival [dict get $group sinks]]) / $step))}]
                    if {$count > $room} {
                        puts [format "cts: %s capped at %d pads for %d" [dict get $group label] [expr {max(0, $room)}] $count]
                        set count $room
                    }
                    if {$count > 0} {
                        dict lappend group pads {*}[add_pads [dict get $group net] [dict get $group place] $count [dict get $group label]]
                        incr total_pads $count
                    } elseif {$count < 0 && $round == 1} {
                        puts [format "cts: %s %.3f ns over the target after its pads" [dict get $group label] [expr {$mean - $target}]]
                    }
                }
            }
            lappend balanced $group
        }
        set groups $balanced
        finish_changes
    }
}
puts "cts: $total_pads pad buffers in [llength $groups] groups"

# Early subtrees
# Every sink of every clock should arrive within one window below the cap,
# since in shift one test clock drives them all. From each root down, a
# subtree whose earliest sink is below the window gets pads in front of it,
# as many as its latest sink allows under the cap; a subtree that cannot
# take enough is searched below. Pads go in front of buffers and gates only,
# never of a single register. Two passes: the second corrects the first
# from the delay that its pads gave.
set clock_window 0.42
proc sinks_below {iterm} {
    set inst [$iterm getInst]
    set output [expr {[is_buffer $inst] ? [$inst findITerm X] : [clock_output $iterm]}]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return [list [pin_name $iterm]]
    }
    set found {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend found {*}[sinks_below $load]
        }
    }
    return $found
}

proc early_subtrees {net offset} {
    global arrivals clock_cap clock_window pad_stage
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [expr {[is_buffer $inst] ? [$inst findITerm X] : [clock_output $iterm]}]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set earliest Inf
        set latest -Inf
        foreach pin [sinks_below $iterm] {
            if {[dict exists $arrivals $pin]} {
                set earliest [expr {min($earliest, [dict get $arrivals $pin] + $offset)}]
                set latest [expr {max($latest, [dict get $arrivals $pin] + $offset)}]
            }
        }
        if {$earliest == Inf || $earliest >= $clock_cap - $clock_window} {
            continue
        }
        set count [expr {min(int(ceil(($clock_cap - $clock_window - $earliest) / $pad_stage)), \
            int(floor(($clock_cap - $latest) / $pad_stage)))}]
        set count [expr {max(0, $count)}]
        if {$count > 0} {
            lappend found [list [pin_name $iterm] $count [iterm_point $iterm]]
        }
        if {$earliest + $count * $pad_stage < $clock_cap - $clock_window} {
            lappend found {*}[early_subtrees [$output getNet] [expr {$offset + $count * $pad_stage}]]
        }
    }
    return $found
}

set all_sinks {}
foreach group $groups {
    if {[dict get $group depth] == 0} {
        lappend all_sinks {*}[dict get $group sinks]
    }
}
for {set pass 0} {$pass < 2} {incr pass} {
    update_arrivals
    set arrivals [dict create]
    foreach pin $all_sinks {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            dict set arrivals $pin $arrival
        }
    }
    set lifts {}
    foreach group $groups {
        if {[dict get $group depth] == 0} {
            lappend lifts {*}[early_subtrees [dict get $group net] 0.0]
        }
    }
    set total 0
    start_changes
    foreach entry $lifts {
        lassign $entry pin count place
        for {set pad 0} {$pad < $count} {incr pad} {
            add_buffer sg13g2_buf_4 [[$block findITerm $pin] getNet] [list $pin] $place early_pad
        }
        incr total $count
    }
    finish_changes
    puts "cts: pass $pass: $total pad buffers in front of [llength $lifts] early subtrees"
}
foreach port $clock_ports {
    mark_nets [[$block findBTerm $port] getNet]
}

# Tree report
# Arrival of every sink at both corners, by clock and for all clocks
# together as the test clock sees them in shift, and the slowest edge.
update_arrivals
set all_sinks {}
foreach group $groups {
    if {[dict get $group depth] == 0} {
        lappend all_sinks {*}[dict get $group sinks]
    }
}
foreach corner {slow fast} {
    set by_clock [dict create]
    foreach pin $all_sinks {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[lindex $tag 1] eq $corner && [lindex $tag 4] eq "^"} {
                set arrival [expr {[$path arrival] * 1e9}]
                dict lappend by_clock [lindex $tag 3] $arrival
                dict lappend by_clock all $arrival
            }
        }
        $paths finish
    }
    foreach clock [concat $clock_ports all] {
        set arrivals [dict get $by_clock $clock]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        puts [format "cts: %-5s %-12s %5d sinks, mean latency %.3f ns, %.3f to %.3f, skew %.3f" $corner $clock \
            [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $earliest $latest \
            [expr {$latest - $earliest}]]
    }
}
foreach group $groups {
    if {[dict get $group depth] == 0} {
        set arrivals {}
        foreach pin [dict get $group sinks] {
            lappend arrivals [clock_arrival $pin]
        }
        puts [format "cts: %-24s mean latency %.3f ns, %.3f to %.3f, %d pads" [dict get $group label] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [llength [dict get $group pads]]]
    }
}
set worst_slew 0.0
foreach pin $all_sinks {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin
    }
}
puts [format "cts: slowest clock edge %.3f ns at %s" $worst_slew $worst_pin]
foreach name $gate_names {
    puts [format "cts: gate %-8s now %.3f ns" $name [clock_arrival [pin_name [$gate($name) findITerm CLK]]]]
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
