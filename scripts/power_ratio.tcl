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

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    puts "power_ratio: note: no parasitics, pin loads only"
}

# Activity of the run window
read_saif -scope istres_utr_tb/dut $::env(POWER_SAIF)
report_activity_annotation -report_unannotated
report_power -digits 6
