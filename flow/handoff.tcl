source [file join [file dirname [info script]] setup.tcl]

# Views for the chip integrator
# HANDOFF_CORNER names the corner of a timing view, else the session writes
# the abstract.
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# Abstract
# The tool obstructs every occupied layer, TopMetal1 too, where the supply
# straps are the pins. The chip joins them from TopMetal2, so the TopMetal1
# obstruction is taken out and the pins stay reachable.
if {![info exists ::env(HANDOFF_CORNER)]} {
    read_db $build_dir/final.odb
    set lef $out_dir/istres_utr.lef
    write_abstract_lef -bloat_occupied_layers $lef.tmp

    set channel [open $lef.tmp]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set obstructed {}
    set layer ""
    set in_obs 0
    foreach line $lines {
        set word [lindex $line 0]
        if {$word eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $word eq "END"} {
            set in_obs 0
            set layer ""
        } elseif {$in_obs && $word eq "LAYER"} {
            set layer [lindex $line 1]
            if {$layer ne "TopMetal1"} {
                lappend obstructed $layer
            }
        }
        if {$in_obs && $layer eq "TopMetal1"} {
            continue
        }
        lappend kept $line
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    file delete $lef.tmp

    puts "handoff: abstract [file tail $lef], [llength [[ord::get_db_block] getBTerms]] pins, obstructions on $obstructed"
    exit 0
}

# Timing view of one corner
# One corner per session, because with several corners loaded the fast view
# gets the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
read_liberty $stdcell_dir/lib/sg13g2_stdcell_${corner}.lib
foreach cell $sram_cells {
    # The kit characterised its SRAMs at -55 C for the fast corner.
    read_liberty $sram_dir/lib/${cell}_[string map {m40C m55C} $corner].lib
}
read_db $build_dir/final.odb
# finish.tcl writes the typical SPEF and the slow and fast ones with
# sign-off's capacitance scale.
set spef [dict get {slow_1p08V_125C final_slow.spef typ_1p20V_25C final.spef fast_1p32V_m40C final_fast.spef} $corner]
read_spef $build_dir/$spef

# Constraints without the board's driver and load
# write_timing_model leaves port delays and derates out by itself, but it
# keeps a driving cell and a load. The driver on the clock ports would count
# into every arc, and the board's 20 fF would come on top of every load
# index of the output tables.
set channel [open $func_sdc]
set text [read $channel]
close $channel
set text [regsub -all -line {^[ \t]*(set_driving_cell|set_load)[ \t].*$} $text ""]
if {[regexp {set_driving_cell|set_load} $text]} {
    fail "$func_sdc sets a driver or a load in a form that is not taken out"
}
set sdc $build_dir/handoff_func_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Output loads
# write_timing_model leaves the wire of each output net out of its tables,
# which put the clock-to-output up to 0.15 ns early at the slow corner. Each
# output gets its own net's wire capacitance as a load instead. A load set
# after the first timing update is not seen until the SPEF is read again and
# the net's capacitance is asked for, so both follow. The tables then
# matched the routed netlist within a few ps.
set scene [sta::cmd_scene]
set output_nets {}
foreach port [all_outputs] {
    set net [[[sta::get_port_pin $port] term] net]
    set_load [sta::capacitance_sta_ui [$net wire_capacitance $scene max]] $port
    lappend output_nets $net
}
read_spef $build_dir/$spef
foreach net $output_nets {
    $net capacitance $scene max
}

set lib $out_dir/istres_utr_$corner.lib
write_timing_model -library_name istres_utr_$corner $lib

# Mean clock arrival
# The port budgets count from it, so it goes into the library's comment.
set means {}
foreach clock [all_clocks] {
    lappend means [get_name $clock] [format %.4f [mean_clock_arrival [get_name $clock]]]
}
set channel [open $lib]
set text [read $channel]
close $channel
set comment "comment : \"mean clock arrival at the registers, ns: $means\";"
if {[regsub {comment\s*:\s*"";} $text $comment text] != 1} {
    fail "$lib has no empty comment to fill"
}

# Supply pins
# The writer lists the supply ports as plain inputs, which the netlist does
# not have, so they become power and ground pins.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    fail "$lib has no nominal voltage"
}
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    }"
    if {[regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pg_pin text] != 1} {
        fail "$lib does not list the supply $name as a pin"
    }
    lappend voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1[join $voltage_maps \n]\n" text

set channel [open $lib w]
puts -nonewline $channel $text
close $channel
puts "handoff: $corner [file tail $lib], mean clock arrival $means"
