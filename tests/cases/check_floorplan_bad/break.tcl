# A placed database with three floorplan faults, for scripts/check_floorplan.tcl

read_db $::env(PLACE_DB)
set block [ord::get_db_block]

# Prefetch macro of tunnel 0 turned upside down, so its pins face the slice above
set macro [$block findInst u_prefetch_buf0.u_macro]
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation [$box xMin] [$box yMin]
$macro setPlacementStatus FIRM

# A UTMI pin moved to the north edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name utmi0_tx_valid -layer Metal2 -pin_size {0.2 2.0} -force_to_die_boundary \
    -location [list 1000.32 [expr {[$die yMax] / double($dbu)}]]

# The last flop of chain 9 also hangs on chain 0
set chain_end [[[$block findInst scan_out_buffer_9] findITerm A] getNet]
set chain_start [[$block findInst scan_out_buffer_0] findITerm A]
$chain_start disconnect
$chain_start connect $chain_end

write_db $::env(BAD_DB)
