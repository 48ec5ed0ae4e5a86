# A clock tree whose link gate is clocked about half a nanosecond late, for scripts/clock_report.tcl

source [file join [file dirname [info script]] .. .. .. flow setup.tcl]
read_timing_views
read_db $::env(CTS_DB)
set block [ord::get_db_block]

# Six small buffers between the link tap and the gate's clock pin
set gate [$block findInst u_clock_control.u_cg_link.u_cell]
lassign [$gate getLocation] x y
set dbu [$block getDbUnitsPerMicron]
for {set stage 0} {$stage < 6} {incr stage} {
    set net [[$gate findITerm CLK] getNet]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -load_pins u_clock_control.u_cg_link.u_cell/CLK \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name late_link_clock -net_name late_link_clock_net
}
detailed_placement

write_db $::env(BAD_DB)
