source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_physical_views
read_timing_views
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

replace_scan_flops

# Outline
# Frozen from the synthesized netlist of 60,352 cells. Once its 14,750 flops
# are scan flops it has 1,345,877 um2 of cells, and the eight macros add
# 921,480 um2, so 56% utilization asks for a core of 4,048,852 um2. With the
# core inset by 10 um on every side of a 3:2 die,
# (1.5 h - 20)(h - 20) = 4,048,852 gives h = 1659.6 um. The height is
# rounded up to the Metal3 pitch and the width, 1.5 h, to the Metal2 pitch.
set die_width 2489.76
set die_height 1659.84
set margin 10.0

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set_flow_layers

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set site_width 0.48
set row_height 3.78

proc snap {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Unit areas
proc unit_area {block dbu patterns} {
    set area 0.0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                break
            }
        }
    }
    return $area
}

# Bands and slices
# The north band takes the register block and the through path at 40%
# density across the core width, the south band the proxies at 55%. The
# north band is the sparser one because the prefetch macros close it off
# below, so its repair buffers have nowhere else to go. The two slice rows
# share what is left. The slices hold the tunnels and their FIFOs beside
# two macros each, and the bands' densities decide their room: with the
# proxies' descriptor records and the south band at 45%, the tunnel fences
# were 95% full in global placement (region utilization with padding)
# while the proxy fences were at 59%. At 55% the proxies hold about 72%
# and the tunnels 74%, which the placer's density (place.tcl) allows.
set north_area [unit_area $block $dbu {u_reg_block.* u_through_path.*}]
set south_area [unit_area $block $dbu {u_proxy*}]
set north_height [expr {max(40.0, $north_area / $core_width / 0.4)}]
set south_height [expr {max(60.0, $south_area / $core_width / 0.55)}]
set slice_height [expr {($core_height - $north_height - $south_height) / 2}]
set rows_lly [expr {$core_lly + $south_height}]
set rows_ury [expr {$rows_lly + 2 * $slice_height}]

# The link unit gets the east side at 60% density (73% of its fence in
# global placement), for the same reason. A corridor of 60 um along
# the west edge and the trunk channel of 110 um come next, and the two slice
# columns share the rest, so that the slices are wider than their macros
# and leave vertical room beside them. The macros leave only part of
# Metal4 for wires that cross them.
set halo $macro_halo
set sp_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set tp_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set sp_width [expr {[$sp_master getWidth] / double($dbu)}]
set sp_height [expr {[$sp_master getHeight] / double($dbu)}]
set tp_width [expr {[$tp_master getWidth] / double($dbu)}]
set tp_height [expr {[$tp_master getHeight] / double($dbu)}]
set link_area [unit_area $block $dbu {u_packet_mux.* u_framer.* u_receiver.*}]
set link_width [expr {max(300.0, $link_area / ($rows_ury - $rows_lly) / 0.6)}]
set corridor 60.0
set channel 110.0
set slice_width [expr {($core_width - $link_width - $corridor - $channel) / 2}]
set street [expr {$slice_height - $sp_height - $tp_height - 4 * $halo}]
set column_x [list [expr {$core_llx + $corridor}] [expr {$core_llx + $corridor + $slice_width + $channel}]]
set link_llx [expr {[lindex $column_x 1] + $slice_width}]
puts [format "floorplan: north band %.1f, south band %.1f, slice %.1f x %.1f, street %.1f, link unit %.1f um wide" \
    $north_height $south_height $slice_width $slice_height $street $link_width]
if {$street < 80 || $slice_width < $tp_width + 2 * $halo} {
    fail "the slices do not fit the core"
}

# Macros
# Every macro pin sits on its bottom edge. The prefetch macro (R0) faces its
# street from above, the retransmit macro is mirrored (MX) to face it from
# below.
foreach tunnel {0 1 2 3} {
    set column [expr {$tunnel % 2}]
    set row [expr {$tunnel / 2}]
    set slice_llx [lindex $column_x $column]
    set slice_lly [expr {$rows_lly + $row * $slice_height}]

    set x [snap [expr {$slice_llx + $halo}] $core_llx $site_width]
    set y [snap [expr {$slice_lly + $slice_height - $halo - $tp_height}] $core_lly $row_height]
    set prefetch [$block findInst u_prefetch_buf$tunnel.u_macro]
    $prefetch setOrient R0
    $prefetch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $prefetch setPlacementStatus FIRM

    set x [snap [expr {$slice_llx + $slice_width - $halo - $sp_width}] $core_llx $site_width]
    set y [snap [expr {$slice_lly + $halo}] $core_lly $row_height]
    set retransmit [$block findInst u_retx_buf$tunnel.u_macro]
    $retransmit setOrient MX
    $retransmit setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $retransmit setPlacementStatus FIRM

    set street_y($tunnel) [expr {([[$retransmit getBBox] yMax] + [[$prefetch getBBox] yMin]) / 2.0 / $dbu}]
    set street_x($tunnel) [expr {$slice_llx + $slice_width / 2}]
}

# Keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# Unit regions
# Each unit, with the FIFOs and macro wrappers that serve it, is fenced into
# its part of the plan for global placement only. The placement stage drops
# the fences before it buffers and legalizes, so that repair buffers and the
# cells of no unit are never pushed out of a region. Clock control, reset
# synchronisers and top-level glue go to the channel and the west gap.
# A fence's macros join its group as fixed members. Global placement sees
# only the members of a fence, so without them it takes the whole slice for
# free rows, spreads a fifth of the tunnel's cells over the two macros, and
# legalization piles those cells up along the macro edges.
proc unit_region {block dbu name box patterns} {
    lassign $box llx lly urx ury
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
        [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        fail "region $name has no cells"
    }
}

set quarter [expr {$core_width / 4}]
foreach port {0 1 2 3} {
    unit_region $block $dbu proxy$port \
        [list [expr {$core_llx + $port * $quarter}] $core_lly [expr {$core_llx + ($port + 1) * $quarter}] $rows_lly] \
        [list u_proxy$port.*]
}
foreach tunnel {0 1 2 3} {
    set slice_llx [lindex $column_x [expr {$tunnel % 2}]]
    set slice_lly [expr {$rows_lly + ($tunnel / 2) * $slice_height}]
    unit_region $block $dbu tunnel$tunnel \
        [list $slice_llx $slice_lly [expr {$slice_llx + $slice_width}] [expr {$slice_lly + $slice_height}]] \
        [list u_tunnel$tunnel.* u_ingress_fifo$tunnel.* u_notice_fifo$tunnel.* u_free_fifo$tunnel.* \
            u_retx_buf$tunnel.* u_prefetch_buf$tunnel.* u_slice${tunnel}_utmi_reset.* u_slice${tunnel}_core_reset.*]
}
unit_region $block $dbu link [list $link_llx $rows_lly $core_urx $rows_ury] \
    {u_packet_mux.* u_framer.* u_receiver.*}
unit_region $block $dbu north [list $core_llx $rows_ury $core_urx $core_ury] \
    {u_reg_block.* u_through_path.*}

# Regional clock gates
set gate_sites [dict create]
foreach tunnel {0 1 2 3} {
    dict set gate_sites u_clock_control.u_cg_tunnel$tunnel.u_cell [list $street_x($tunnel) $street_y($tunnel)]
}
dict set gate_sites u_clock_control.u_cg_link.u_cell \
    [list [expr {($link_llx + $core_urx) / 2}] [expr {($rows_lly + $rows_ury) / 2}]]
dict set gate_sites u_clock_control.u_cg_regs.u_cell \
    [list [expr {($core_llx + $core_urx) / 2}] [expr {($rows_ury + $core_ury) / 2}]]
dict for {name site} $gate_sites {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        fail "clock gate $name not found"
    }
    lassign $site x y
    set x [snap $x $core_llx $site_width]
    set y [expr {$core_lly + floor(($y - $core_lly) / $row_height) * $row_height}]
    set orient [expr {int(round(($y - $core_lly) / $row_height)) % 2 ? "MX" : "R0"}]
    $gate setOrient $orient
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus FIRM
}

# Pins
proc port_names {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            regexp {^(.*?)(\\?\[([0-9]+)\\?\])?$} $name -> base - bit
            lappend names [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
        }
    }
    set sorted {}
    foreach entry [lsort -integer -index 1 [lsort -index 0 $names]] {
        lappend sorted [lindex $entry 2]
    }
    return $sorted
}

# Pins are spread evenly between two positions along an edge (um from the
# die's lower-left corner), west to east or south to north.
proc place_pin_row {pins side from to} {
    global die_width die_height
    set count [llength $pins]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set position $from
    foreach pin $pins {
        switch $side {
            north { set location [list [snap $position 0 0.48] $die_height]; set layer Metal2; set size {0.2 2.0} }
            south { set location [list [snap $position 0 0.48] 0]; set layer Metal2; set size {0.2 2.0} }
            east  { set location [list $die_width [snap $position 0 0.42]]; set layer Metal3; set size {2.0 0.2} }
            west  { set location [list 0 [snap $position 0 0.42]]; set layer Metal3; set size {2.0 0.2} }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set pin_order_file $root_dir/constraints/utmi_pin_order.txt
set utmi_groups [dict create]
set group ""
set file [open $pin_order_file]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^\[(.+)\]$} $line -> group]} {
        continue
    }
    set bterm [find_port $block $line]
    if {$bterm eq "NULL"} {
        fail "$pin_order_file names $line, which is not a port"
    }
    dict lappend utmi_groups $group [$bterm getName]
}
close $file

# South: each UTMI group under its proxy, the shared clock and reset between
# proxies 1 and 2.
set quarter [expr {$die_width / 4}]
foreach port {0 1 2 3} {
    set from [expr {$port * $quarter + 0.15 * $quarter}]
    set to [expr {($port + 1) * $quarter - 0.15 * $quarter}]
    place_pin_row [dict get $utmi_groups utmi$port] south $from $to
}
place_pin_row {utmi_clk utmi_rst_n} south [expr {2 * $quarter - 10}] [expr {2 * $quarter + 10}]

# North: the AHB slave over the register block, the core clock over the
# trunk channel, the test ports east of it.
set channel_x [expr {[lindex $column_x 0] + $slice_width + $channel / 2}]
set ahb_pins [concat [port_names $block ahb_*] hclk hreset_n]
place_pin_row $ahb_pins north [expr {0.08 * $die_width}] [expr {$channel_x - 60}]
place_pin_row {core_clk core_rst_n} north $channel_x [expr {$channel_x + 20}]
set test_pins [concat test_mode scan_en [port_names $block scan_in*] [port_names $block scan_out*]]
place_pin_row $test_pins north [expr {$channel_x + 80}] [expr {$channel_x + 480}]

# East: receive side below the middle, transmit side above it.
set middle [expr {($rows_lly + $rows_ury) / 2}]
set rx_pins [concat link_rx_clk link_rx_rst_n [port_names $block pcs_rx_*]]
place_pin_row $rx_pins east [expr {$rows_lly + 40}] [expr {$middle - 20}]
set tx_pins [concat link_tx_clk link_tx_rst_n [port_names $block pcs_tx_*]]
place_pin_row $tx_pins east [expr {$middle + 20}] [expr {$rows_ury - 40}]

# West: the through port at the end of the north band.
set thru_pins [concat [port_names $block thru_in_*] [port_names $block thru_out_*]]
place_pin_row $thru_pins west [expr {$rows_ury - 120}] [expr {$core_ury - 5}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    fail "ports without a place: $unplaced"
}

source $flow_dir/pdn.tcl

write_db $build_dir/1_floorplan.odb
