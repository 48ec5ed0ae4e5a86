# Routing congestion of a placed database: picture, map and figures by slice
source [file join [file dirname [info script]] .. flow setup.tcl]

if {![info exists ::env(CONGESTION_DB)] || ![file exists $::env(CONGESTION_DB)]} {
    fail "CONGESTION_DB must name a placed database"
}
set prefix [file rootname $::env(CONGESTION_DB)].congestion
read_physical_views
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set_flow_layers

# Global route
# Every database is routed with the global-route stage's adjustments, so
# that maps of different stages and runs compare.
source $flow_dir/grt_adjust.tcl
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $prefix.rpt

# Picture and map
# The heat map is filled only once the viewer has drawn it.
save_image -width 800 -display_option [list "Heat Maps/Routing Congestion" true] $prefix.png
gui::dump_heatmap Routing $prefix.csv

# Macro keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}

# Areas
# Each retransmit macro faces its street with its top edge. The corner box
# is the street and pocket at the macro's west end, where the ingress FIFO
# meets its reader; the east box is the street at the other end.
set areas [list [list core -1e9 -1e9 1e9 1e9]]
foreach tunnel {0 1 2 3} {
    set retransmit [$block findInst u_retx_buf$tunnel.u_macro]
    if {$retransmit eq "NULL"} {
        fail "u_retx_buf$tunnel.u_macro not found"
    }
    set box [$retransmit getBBox]
    set west [expr {[$box xMin] / $dbu}]
    set east [expr {[$box xMax] / $dbu}]
    set top [expr {[$box yMax] / $dbu}]
    lappend areas [list "tunnel $tunnel corner" [expr {$west - 120}] [expr {$top - 50}] [expr {$west + 80}] [expr {$top + 100}]]
    lappend areas [list "tunnel $tunnel east" [expr {$east - 100}] $top [expr {$east + 20}] [expr {$top + 110}]]
}

# Figures
# A cell of the map counts when its centre lies outside every macro and
# its keep-out.
foreach area $areas {
    set name [lindex $area 0]
    set count($name) 0
    set sum($name) 0.0
    set over80($name) 0
    set over95($name) 0
}
set channel [open $prefix.csv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 use
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set blocked 0
    foreach macro $macros {
        lassign $macro - llx lly urx ury
        if {$x >= $llx - $macro_halo && $x <= $urx + $macro_halo && $y >= $lly - $macro_halo && $y <= $ury + $macro_halo} {
            set blocked 1
            break
        }
    }
    if {$blocked} {
        continue
    }
    foreach area $areas {
        lassign $area name llx lly urx ury
        if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
            incr count($name)
            set sum($name) [expr {$sum($name) + $use}]
            if {$use >= 80} {
                incr over80($name)
            }
            if {$use >= 95} {
                incr over95($name)
            }
        }
    }
}
close $channel

puts [format "congestion: %-16s %8s %8s %8s %7s" area "mean %" ">=80%" ">=95%" cells]
foreach area $areas {
    set name [lindex $area 0]
    if {$count($name) == 0} {
        fail "no map cells in $name"
    }
    puts [format "congestion: %-16s %8.1f %7.1f%% %7.1f%% %7d" $name [expr {$sum($name) / $count($name)}] \
        [expr {100.0 * $over80($name) / $count($name)}] [expr {100.0 * $over95($name) / $count($name)}] $count($name)]
}
