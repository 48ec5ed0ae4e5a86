source [file join [file dirname [info script]] setup.tcl]

# Views for the chip integrator
# One corner per session, because with several corners loaded every timing
# view gets the slow corner's clock-to-output and hides hold at the top.
set out_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
file mkdir $out_dir

set corner_libs [list $stdcell_dir/lib/sg13g2_stdcell_${corner}.lib]
foreach cell $sram_cells {
    # The kit characterised its SRAMs at -55 C for the fast corner.
    set sram_corner [string map {m40C m55C} $corner]
    lappend corner_libs $sram_dir/lib/${cell}_${sram_corner}.lib
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
# The corner's own extraction: finish.tcl writes the typical SPEF and the
# slow and fast ones with sign-off's capacitance scale.
set spef [dict get {slow_1p08V_125C final_slow.spef typ_1p20V_25C final.spef fast_1p32V_m40C final_fast.spef} $corner]
read_spef $build_dir/$spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name istres_utr_$corner $out_dir/istres_utr_$corner.lib

# Abstract once, with the slow corner's session
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/istres_utr.lef
}
