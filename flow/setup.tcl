# Libraries, corners and parasitics shared by every stage

set design istres_utr
set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "$root_dir/build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root_dir/build/synth/istres_utr.synth.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$root_dir/constraints/func.sdc"}]
file mkdir $build_dir

set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# Kit views
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set slow_libs [list $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $sram_cells {
    lappend slow_libs $sram_dir/lib/${cell}_slow_1p08V_125C.lib
    # The kit characterised its SRAMs at -55 C for the fast corner.
    lappend fast_libs $sram_dir/lib/${cell}_fast_1p32V_m55C.lib
}

proc read_physical_views {} {
    global stdcell_dir sram_dir sram_cells
    read_lef $stdcell_dir/lef/sg13g2_tech.lef
    read_lef $stdcell_dir/lef/sg13g2_stdcell.lef
    foreach cell $sram_cells {
        read_lef $sram_dir/lef/$cell.lef
    }
}

proc read_timing_views {} {
    global slow_libs fast_libs
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

# Cells kept from the resizer
# The clock gates are instantiated by hand and sighold has no use here.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Repair limit
# Liberty allows 2.5 ns of slew at the slow corner, which let the resizer
# leave sg13g2_buf_1 fanout chains of 2 ns slew on the reset and control
# nets. The flow repairs to a tighter limit of its own; the hand-off
# constraints do not carry it.
set flow_max_transition 1.0

# Keep-out around every macro, um
set macro_halo 10.0

# Routing layers
set min_signal_layer Metal2
set max_signal_layer Metal5

proc set_flow_layers {} {
    global min_signal_layer max_signal_layer
    # The stock tracks miss the cells' pin grid, so every routing layer gets
    # the site pitch in x (0.48) and the row pitch fraction in y (0.42).
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
    # Metal2 carries the pin escapes and is the first to crowd.
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# Parasitics estimate
# Per-layer values are the correlation of the kit's OpenROAD platform
# against extracted parasitics, in kohm and pF per um. Sign-off extracts
# with 20 ohm per cut on Via1 to Via4 and 4 ohm on TopVia1, and scales
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, so the
# estimate does the same. With the tech LEF's 2 ohm cuts the flow saw
# neither the slew of long nets nor 1 ns of the routed setup miss.
proc set_flow_rc {} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set_layer_rc -corner $corner -layer Metal1 -resistance 8.546e-03 -capacitance [expr {1e-10 * $scale}]
        set_layer_rc -corner $corner -layer Metal2 -resistance 2.535e-03 -capacitance [expr {1.691e-04 * $scale}]
        set_layer_rc -corner $corner -layer Metal3 -resistance 1.543e-03 -capacitance [expr {1.828e-04 * $scale}]
        set_layer_rc -corner $corner -layer Metal4 -resistance 6.314e-04 -capacitance [expr {1.665e-04 * $scale}]
        set_layer_rc -corner $corner -layer Metal5 -resistance 6.841e-04 -capacitance [expr {8.574e-05 * $scale}]
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -corner $corner -via $via -resistance 2.0e-02
        }
        set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-03
        set_wire_rc -corner $corner -signal -resistance 2.073e-03 -capacitance [expr {1.731e-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance 2.486e-03 -capacitance [expr {1.448e-04 * $scale}]
    }
}

# Extraction as sign-off does it
# The rules file holds no cut resistance, so the cuts get sign-off's
# values before extraction, and each corner reads the SPEF with its
# capacitance scale.
proc extract_signoff_parasitics {spef_prefix} {
    define_process_corner -ext_model_index 0 X
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef ${spef_prefix}.spef
    set channel [open ${spef_prefix}.spef]
    set text [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set channel [open ${spef_prefix}_$corner.spef w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $channel
    }
    read_signoff_parasitics $spef_prefix
}

proc read_signoff_parasitics {spef_prefix} {
    foreach corner {slow fast} {
        read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
}

# Constraints
# Every unmatched name in the SDC is fatal, because a silently dropped
# constraint leaves paths untimed.
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$status} {
        error "reading $sdc failed: $message"
    }
    set unmatched [regexp -all -line -inline {^.*(?:not found|no .* match|no valid objects).*$} $log]
    if {[llength $unmatched] > 0} {
        error "$sdc names objects that do not exist:\n[join $unmatched \n]"
    }
}

proc load_stage {odb} {
    global func_sdc
    read_timing_views
    read_db $odb
    set_flow_layers
    set_flow_rc
    read_constraints $func_sdc
    set_max_transition $::flow_max_transition [current_design]
}

# Netlists that split buses into single bits escape the brackets in port
# names, so a port is looked up in both forms.
proc find_port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    return $bterm
}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}
