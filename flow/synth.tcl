yosys -import
package require json

# Design and output
set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
file mkdir $out_dir
set channel [open $design_file r]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# Libraries
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_libs [list \
  $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
read_liberty -lib $stdcell_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# Elaborate
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach dir [dict get $design inc] {
  lappend slang_args -I$dir
}
if {[dict exists $design defines]} {
  foreach define [dict get $design defines] {
    lappend slang_args -D $define
  }
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# Units
# Each instance of the top keeps its own module until mapping is done, so that every cell name
# starts with the instance path and the floorplan can place cells by region. read_slang names
# the module of each instance TYPE$TOP.PATH.
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] \n] {
  if {[regexp "^(\\w+)\\\$$top\\.(\\w+)\$" $module -> type instance]} {
    dict set units $instance [list $type $module]
    setattr -mod -set keep_hierarchy 1 =$module
  }
}
set instances [lsort [dict keys $units]]

# Coarse synthesis
synth -top $top -flatten -run :fine
opt -fast -full
memory_map
opt -full

# Fine-grained cells
techmap
opt -fast

# Clock gates outside core_clk
# Inferred gates go only on banks clocked from these ports, directly or through a gate of the
# RTL that hangs on them (the proxy, receiver and register gates), so such banks get a second
# gate below the first. The core domain keeps the six regional gates of the RTL and no more, to
# hold its insertion delay. A unit's clock input is found by tracing the top-level clock net to
# the unit's port. clockgate takes whole modules, so the enables of every other register are
# turned into muxes first.
select -none
foreach clock {utmi_clk link_tx_clk link_rx_clk hclk} {
  foreach cell [split [string trim [tee -q -s result.string select -list $top/w:$clock %co $top/c:u_* %i]] \n] {
    set instance [lindex [split $cell /] 1]
    set module [lindex [dict get $units $instance] 1]
    foreach port [split [string trim [tee -q -s result.string select -list =$module/i:*]] \n] {
      set port [lindex [split $port /] 1]
      set found [tee -q -s result.string select -list $top/w:$clock "%co:+\[$port\]" $top/c:$instance %i]
      if {[string trim $found] ne ""} {
        select -add =$module/w:$port "%co:+\[C\]" "=$module/t:\$_*DFF*" %i
        select -add =$module/w:$port "%co:+\[CLK\]" =$module/t:sg13g2_slgcp_1 %i \
          "%co:+\[GCLK\]" "%co:+\[C\]" "=$module/t:\$_*DFF*" %i
      }
    }
  }
}
select -set gated %
select -clear
dffunmap -ce-only {t:$_*DFF*} @gated %d
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# Flip-flops
splitnets
yosys rename -wire -move-to-cell t:*DFF*
dfflibmap -liberty $stdcell_lib -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_sdf*
opt -fast

# Logic
# A delay-oriented map for the core clock. ABC's buffering step is left out, because placement
# buffers every net again from its real load.
set period_ps [expr {round([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
abc -liberty $stdcell_lib -constr $constraints -D $period_ps \
  -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2 \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
setundef -zero
splitnets
opt_clean -purge

# Ties, one pair in each unit
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Cell names
yosys rename -enumerate -pattern clock_gate_% t:sg13g2_slgcp_1 c:$* %i
yosys rename -enumerate -pattern tie_% t:sg13g2_tie* c:$* %i
yosys rename -enumerate -pattern cell_% c:$*

# Flatten
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Test enable of inferred gates
# The gates got a tied test enable above, since scan_en is not a port of the units. It is
# connected now so that the scan shift reaches every gated register.
yosys cd $top
foreach gate [split [string trim [tee -q -s result.string select -list t:sg13g2_slgcp_1 c:*.clock_gate_* %i]] \n] {
  connect -port [lindex [split $gate /] 1] SCE scan_en
}
yosys cd ..
opt_clean -purge

# Feedthroughs
insbuf -buf sg13g2_buf_1 A X
yosys rename -enumerate -pattern feed_% c:$*
check -assert -mapped

# Cells by unit
# Logic cells leave out buffers, ties and macros, as the size limit counts them. Each unit is
# counted on a copy of the design that holds only its cells.
set stat_args [list -liberty $stdcell_lib]
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_args
design -save flat
set report [open $out_dir/synth_units.txt w]
puts $report [format "%-20s %-16s %8s %8s %8s %12s" instance module cells logic flops area_um2]
set totals {0 0 0 0.0}
set others [list c:*]
foreach instance [concat $instances [list $top]] {
  design -load flat
  if {$instance eq $top} {
    set type $top
    delete c:* {*}$others %d
  } else {
    set type [lindex [dict get $units $instance] 0]
    delete c:* c:$instance.* %d
    lappend others c:$instance.* %d
  }
  tee -q -o $out_dir/unit.json stat -json {*}$stat_args
  set channel [open $out_dir/unit.json r]
  set figures [dict get [json::json2dict [read $channel]] design]
  close $channel
  set cells 0
  set logic 0
  set flops 0
  dict for {cell count} [dict get $figures num_cells_by_type] {
    incr cells $count
    if {[regexp {^sg13g2_} $cell] && ![regexp {^sg13g2_(buf|tie)} $cell]} {
      incr logic $count
    }
    if {[regexp {^sg13g2_s?df} $cell]} {
      incr flops $count
    }
  }
  set area [expr {[dict exists $figures area] ? [dict get $figures area] : 0.0}]
  set row [list $cells $logic $flops $area]
  puts $report [format "%-20s %-16s %8d %8d %8d %12.1f" $instance $type {*}$row]
  set totals [lmap sum $totals value $row {expr {$sum + $value}}]
}
puts $report [format "%-20s %-16s %8d %8d %8d %12.1f" total "" {*}$totals]
close $report
file delete $out_dir/unit.json
design -load flat

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.synth.v
