# Power and connectivity of every instance for one activity file
source scripts/power_ratio.tcl

set scene [sta::cmd_scene]
set block [ord::get_db_block]
set out [open $::env(POWER_DUMP) w]

# Ports
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        puts $out "port [$bterm getName] [$bterm getIoType] [$net getName]"
    }
}

# Instances: power in watts, then pin=net
foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins "[[$iterm getMTerm] getName]:[string index [$iterm getIoType] 0]=[$net getName]"
    }
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL"} {
        puts $out "inst $name [[$inst getMaster] getName] - - - [join $pins]"
        continue
    }
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage
    puts $out "inst $name [[$inst getMaster] getName] $internal $switching $leakage [join $pins]"
}

# Clock pin share of the registers
# Every pin of a register but its clock is held still, so what the register draws
# then is the internal power of its clock pin.
set registers {}
foreach {cell clock_pin} $::env(POWER_REGISTER_CELLS) {
    foreach inst [get_cells -quiet -filter "ref_name == $cell" *] {
        lappend registers $inst
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] ne $clock_pin} {
                sta::set_power_pin_activity $pin 0.0 0.5
            }
        }
    }
}
foreach inst $registers {
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $out "clockpin [get_full_name $inst] $internal $switching $leakage"
}
close $out
