# Scan insertion: flop replacement before the grid, stitching after global placement

set scan_chains {
    0 core_clk  1 core_clk  2 core_clk  3 core_clk  4 core_clk
    5 utmi_clk  6 utmi_clk
    7 link_tx_clk
    8 link_rx_clk
    9 hclk
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Flop replacement
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    # scan_replace crashes on IHP once the power grid exists, so it runs
    # right after the netlist is linked.
    scan_replace

    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL"
            && ![string match *gcp* [$master getName]]} {
            lappend plain "[$inst getName] ([$master getName])"
        }
    }
    if {[llength $plain] > 0} {
        error "flops without a scan equivalent:\n[join $plain \n]"
    }

    set scan_enable [$block findNet scan_en]
    foreach inst [scan_flops $block] {
        [$inst findITerm SCE] connect $scan_enable
    }
    puts "scan: [llength [scan_flops $block]] flops replaced"
}

# Clock domain of a clock pin, traced back through buffers, inverters and
# clock gates to a clock port
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set input [$inst findITerm CLK]
        } elseif {[$master findMTerm A] ne "NULL" && [llength [$master getMTerms]] <= 4} {
            set input [$inst findITerm A]
        } else {
            return ""
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Synchroniser stages are found by register name on the flop or its Q net.
proc sync_stage {inst} {
    set names [list [$inst getName]]
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
        lappend names [[$q getNet] getName]
    }
    foreach name $names {
        set name [string map {\\ ""} $name]
        if {[regexp {^(.*)sync_stage([0-9]+)(.*)$} $name -> head stage tail]} {
            return [list "${head}sync_stage*$tail" $stage]
        }
    }
    return {}
}

# Stitching by location
proc stitch_scan_chains {} {
    global scan_chains
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set by_domain [dict create]
    set sync_groups [dict create]
    set unknown {}
    foreach inst [scan_flops $block] {
        set domain [clock_source [[$inst findITerm CLK] getNet]]
        if {$domain eq ""} {
            lappend unknown [$inst getName]
            continue
        }
        dict lappend by_domain $domain $inst
        set stage [sync_stage $inst]
        if {$stage ne ""} {
            dict lappend sync_groups [lindex $stage 0] [list [lindex $stage 1] $inst]
        }
    }
    if {[llength $unknown] > 0} {
        error "scan flops with no clock port: [lrange $unknown 0 9]"
    }

    set sync_order [dict create]
    dict for {key stages} $sync_groups {
        set members {}
        foreach entry [lsort -integer -index 0 $stages] {
            lappend members [lindex $entry 1]
        }
        foreach inst $members {
            dict set sync_order $inst $members
        }
    }

    # Snake through 40 um strips so that a chain's neighbours are near.
    set strip [expr {40 * $dbu}]
    set chains_of [dict create]
    dict for {chain domain} $scan_chains {
        dict lappend chains_of $domain $chain
    }

    dict for {domain chains} $chains_of {
        if {![dict exists $by_domain $domain]} {
            error "no scan flops in clock domain $domain"
        }
        set keyed {}
        foreach inst [dict get $by_domain $domain] {
            lassign [$inst getLocation] x y
            set row [expr {$y / $strip}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $inst]
        }
        set ordered {}
        foreach entry [lsort -command compare_snake $keyed] {
            lappend ordered [lindex $entry 2]
        }

        set total [llength $ordered]
        set count [llength $chains]
        set index 0
        set done [dict create]
        set chain_members [lrepeat $count {}]
        foreach inst $ordered {
            if {[dict exists $done $inst]} {
                continue
            }
            # A synchroniser goes into one chain whole, so that no chain
            # ends between two of its stages.
            set group [expr {[dict exists $sync_order $inst] ? [dict get $sync_order $inst] : [list $inst]}]
            set slot [expr {min($count - 1, $index * $count / $total)}]
            foreach member $group {
                if {[dict exists $done $member]} {
                    continue
                }
                dict set done $member 1
                lset chain_members $slot [concat [lindex $chain_members $slot] [list $member]]
                incr index
            }
        }
        foreach chain $chains members $chain_members {
            connect_chain $block $chain $members
            puts "scan: chain $chain ($domain) [llength $members] flops"
        }
    }
}

proc compare_snake {a b} {
    set row [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$row != 0} {
        return $row
    }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
}

proc q_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $q connect $net
    }
    return $net
}

proc connect_chain {block chain members} {
    set scan_in [[find_port $block "scan_in\[$chain\]"] getNet]
    set previous $scan_in
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $block $inst]
    }

    # The RTL ties scan_out low, so its tie cell gives way to a buffer from
    # the last flop of the chain.
    set scan_out [[find_port $block "scan_out\[$chain\]"] getNet]
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set master [[$block getDataBase] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $scan_out
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
