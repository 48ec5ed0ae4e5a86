# Standard-cell power of one activity file at the typical corner
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

read_liberty $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach cell $sram_cells {
    read_liberty $sram_dir/lib/${cell}_typ_1p20V_25C.lib
}

# Design
if {$::env(POWER_ODB) ne ""} {
    read_db $::env(POWER_ODB)
} else {
    read_lef $stdcell_dir/lef/sg13g2_tech.lef
    read_lef $stdcell_dir/lef/sg13g2_stdcell.lef
    foreach cell $sram_cells {
        read_lef $sram_dir/lef/$cell.lef
    }
    read_verilog $::env(POWER_NETLIST)
    link_design istres_utr
}
set ::env(SIGNOFF_MODE) func
read_sdc constraints/func.sdc

# Parasitics: the extracted SPEF, or at the clock tree and global route
# stages the flow's estimate from the guides, with the typical corner's
# capacitance unscaled
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} elseif {[info exists ::env(POWER_ESTIMATE)] && $::env(POWER_ESTIMATE) ne ""} {
    foreach {layer resistance capacitance} {Metal1 8.546e-03 1e-10 Metal2 2.535e-03 1.691e-04
        Metal3 1.543e-03 1.828e-04 Metal4 6.314e-04 1.665e-04 Metal5 6.841e-04 8.574e-05} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance 2.0e-02
    }
    set_layer_rc -via TopVia1 -resistance 4.0e-03
    set_wire_rc -signal -resistance 2.073e-03 -capacitance 1.731e-04
    set_wire_rc -clock -resistance 2.486e-03 -capacitance 1.448e-04
    estimate_parasitics -$::env(POWER_ESTIMATE)
    puts "power_ratio: note: parasitics estimated from $::env(POWER_ESTIMATE)"
} else {
    puts "power_ratio: note: no parasitics, pin loads only"
}

# Activity of the run window
read_saif -scope istres_utr_tb/dut $::env(POWER_SAIF)
report_activity_annotation -report_unannotated
report_power -digits 6
