# Floorplan, pin, scan and layer targets of the placed design

set root_dir [file normalize [file dirname [info script]]/..]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$root_dir/build/flow/1_floorplan.odb"}]
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$root_dir/build/flow/2_place.odb"}]
source $root_dir/flow/setup.tcl
source $root_dir/flow/scan.tcl

set violations 0
proc violation {message} {
    global violations
    puts "VIOLATION: $message"
    incr violations
}

foreach file [list $floorplan_db $place_db $root_dir/constraints/utmi_pin_order.txt] {
    if {![file exists $file]} {
        puts "ERROR: $file is missing"
        exit 2
    }
}

proc area_um2 {rect dbu} {
    return [expr {double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}

# Utilization at floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / [area_um2 [$block getCoreArea] $dbu]}]
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "utilization at floorplan %.2f%%, die %.2f x %.2f um (aspect %.3f)" \
    $utilization [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
if {abs($utilization - 56.0) > 1.0} {
    violation [format "utilization at floorplan is %.2f%%, not 56%% within 1 point" $utilization]
}
if {abs($aspect - 1.5) > 0.005} {
    violation [format "die aspect is %.3f, not 3:2" $aspect]
}

# Placed design
read_db $place_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($macro_halo * $dbu)}]
set reach [expr {round(40 * $dbu)}]

proc overlaps {a_llx a_lly a_urx a_ury box} {
    return [expr {$a_llx < [$box xMax] && [$box xMin] < $a_urx && $a_lly < [$box yMax] && [$box yMin] < $a_ury}]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    violation "[llength $macros] macros, not 8"
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if {$orient ni {R0 MX}} {
        violation "$name is $orient, not R0 or MX"
        continue
    }
    if {[$macro getPlacementStatus] ne "FIRM"} {
        violation "$name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        violation "$name is off the manufacturing grid"
    }

    # Keep-out: no row and no cell within the halo
    set llx [expr {[$box xMin] - $halo + 1}]
    set lly [expr {[$box yMin] - $halo + 1}]
    set urx [expr {[$box xMax] + $halo - 1}]
    set ury [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        if {[overlaps $llx $lly $urx $ury [$row getBBox]]} {
            violation "row [$row getName] enters the keep-out of $name"
            break
        }
    }

    # Pins face a street: the band beyond the pin edge holds rows and no macro.
    if {$orient eq "R0"} {
        set street [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
    } else {
        set street [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
    }
    lassign $street s_llx s_lly s_urx s_ury
    if {$s_lly < [$core yMin] || $s_ury > [$core yMax]} {
        violation "pins of $name face the core edge"
    }
    foreach other $macros {
        if {$other ne $macro && [overlaps $s_llx $s_lly $s_urx $s_ury [$other getBBox]]} {
            violation "pins of $name face [$other getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[overlaps [expr {[$mbox xMin] - $halo + 1}] [expr {[$mbox yMin] - $halo + 1}] \
                [expr {[$mbox xMax] + $halo - 1}] [expr {[$mbox yMax] + $halo - 1}] $box]} {
            violation "[$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}

# Ports
set sides {
    north {ahb_* hclk hreset_n core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
    south {utmi*}
    east  {pcs_* link_*}
    west  {thru_*}
}
proc expected_side {name} {
    global sides
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}
set pin_x [dict create]
foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    violation "supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        violation "port $name has [llength $bpins] pins"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        violation "port $name is on $layer"
    }
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } else {
        set side inside
    }
    set expected [expected_side $name]
    if {$side ne $expected} {
        violation "port $name is on the $side edge, not $expected"
    }
    dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
}

# UTMI pin order, west to east, group after group
set previous ""
set file [open $root_dir/constraints/utmi_pin_order.txt]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] in {# [}} {
        continue
    }
    if {![dict exists $pin_x $line]} {
        violation "UTMI pin $line is not a placed port"
        continue
    }
    if {$previous ne "" && [dict get $pin_x $line] <= [dict get $pin_x $previous]} {
        violation "UTMI pin $line is not east of $previous"
    }
    set previous $line
}
close $file

# Scan chains
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" || [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Loads of a net, through buffers that repair may have added
proc buffered_loads {net} {
    set loads {}
    set pending [list $net]
    for {set depth 0} {$depth < 16 && [llength $pending] > 0} {incr depth} {
        set next {}
        foreach net $pending {
            foreach bterm [$net getBTerms] {
                lappend loads [list port [string map {\\ ""} [$bterm getName]]]
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[$iterm isInputSignal]} {
                    lappend loads [list pin $iterm]
                }
            }
        }
        set pending $next
    }
    return $loads
}

proc next_scan_flop {net} {
    foreach load [buffered_loads $net] {
        lassign $load kind item
        if {$kind eq "pin" && [[$item getMTerm] getName] eq "SCD"} {
            return [$item getInst]
        }
    }
    return ""
}

set expected_domain {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 utmi_clk 6 utmi_clk 7 link_tx_clk 8 link_rx_clk 9 hclk}
set chained 0
set scan_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_total
    }
}
dict for {chain domain} $expected_domain {
    set port [find_port $block "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        violation "scan_in\[$chain\] is missing"
        continue
    }
    set flop [next_scan_flop [$port getNet]]
    set length 0
    set last ""
    while {$flop ne ""} {
        incr length
        set clock [clock_port [[$flop findITerm CLK] getNet]]
        if {$clock ne $domain} {
            violation "chain $chain ($domain) holds [$flop getName] on $clock"
        }
        set last $flop
        set q [[$flop findITerm Q] getNet]
        if {$q eq "NULL" || $length > 100000} {
            break
        }
        set flop [next_scan_flop $q]
    }
    if {$length == 0} {
        violation "chain $chain is empty"
        continue
    }
    set q [[$last findITerm Q] getNet]
    if {[list port "scan_out\[$chain\]"] ni [buffered_loads $q]} {
        violation "chain $chain does not reach scan_out\[$chain\]"
    }
    set end [string map {\\ ""} "[$last getName] [$q getName]"]
    if {[string match *sync_stage1* $end]} {
        violation "chain $chain ends on the synchroniser stage [$last getName]"
    }
    puts "scan chain $chain ($domain): $length flops"
    incr chained $length
}
if {$chained != $scan_total} {
    violation "$chained of $scan_total scan flops are on a chain"
}

# Routing layers
if {$min_signal_layer ne "Metal2" || $max_signal_layer ne "Metal5"} {
    violation "signals route on $min_signal_layer to $max_signal_layer, not Metal2 to Metal5"
}
set top_layer [$tech findLayer TopMetal2]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top_layer} {
                violation "supply net [$net getName] draws on TopMetal2"
                break
            }
        }
    }
}

if {$violations > 0} {
    puts "check_floorplan: $violations violations"
    exit 1
}
puts "check_floorplan: clean"
