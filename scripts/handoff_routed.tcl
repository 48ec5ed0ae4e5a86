# Port timing of the routed hand-off netlist at one corner, for check_handoff.py
# Run by sta. The constraints are the hand-off SDC as the timing model is
# written (no port delays, drivers, loads, derates or maximum delays from
# ports, see check_handoff.py). Each clock in turn
# launches every input and captures every output at zero delay, so that a
# slack gives the arc that the model should carry.

set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach cell {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    # The kit characterised its SRAMs at -55 C for the fast corner.
    read_liberty $kit/sg13g2_sram/lib/${cell}_[string map {m40C m55C} $corner].lib
}
read_verilog $views/istres_utr.v
link_design istres_utr
read_spef $views/istres_utr_$corner.spef
read_sdc $::env(HANDOFF_BARE_SDC)
# A load set after the first timing update is timed wrongly with SPEF
# parasitics, so it is set at the table point of the model's load index
# before anything is timed.
set outputs [all_outputs]
set_load $::env(HANDOFF_LOAD) $outputs

set out [open $::env(HANDOFF_ROUTED) w]

# Clock trees and the mean arrival that the port budgets count from
source /opt/signoff/sdc.tcl
foreach clock [all_clocks] {
    puts $out "mean [get_name $clock] [mean_clock_arrival [get_name $clock]]"
}
sta::redirect_string_begin
report_clock_latency -digits 5
puts $out "latency_report_begin\n[sta::redirect_string_end]\nlatency_report_end"

# Port and clock pairs that the model names
set model_pairs {}
set channel [open $::env(HANDOFF_MODEL_PAIRS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        dict lappend model_pairs [lindex $line 1] [lindex $line 0]
    }
}
close $channel

set inputs [all_inputs -no_clocks]
set port_objects {}
foreach port $inputs {
    dict set port_objects [get_full_name $port] $port
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    # Inputs with a path to this clock
    # Paths from many inputs to one endpoint are not listed for each input,
    # so the worst few at every endpoint only find the inputs, and each
    # input is then timed on its own.
    set ports [expr {[dict exists $model_pairs $name] ? [dict get $model_pairs $name] : {}}]
    foreach kind {max min} {
        foreach path [find_timing_paths -from $inputs -to $clock -path_delay $kind \
                -group_path_count 1000000 -endpoint_path_count 10] {
            lappend ports [get_full_name [get_property $path startpoint]]
        }
    }
    foreach port [lsort -unique $ports] {
        if {![dict exists $port_objects $port]} {
            continue
        }
        foreach edge {rise fall} {
            foreach kind {max min} {
                foreach path [find_timing_paths -${edge}_from [dict get $port_objects $port] -to $clock -path_delay $kind \
                        -group_path_count 1 -endpoint_path_count 1] {
                    puts $out "input $kind $edge $port $name [get_property $path slack]"
                }
            }
        }
    }

    foreach edge {rise fall} {
        foreach kind {max min} {
            foreach path [find_timing_paths -from $clock -${edge}_to $outputs -path_delay $kind \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                puts $out "output $kind $edge [get_full_name [get_property $path endpoint]] $name [get_property $path slack]"
            }
        }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}
puts $out "end"
close $out
