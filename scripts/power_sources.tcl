# Writes the [power] table of signoff/istres_utr.toml: the feed points where
# the chip's TopMetal2 straps cross the block's TopMetal1 supply straps.
# The chip is assumed to run horizontal TopMetal2 straps in VDD and VSS pairs
# at a 150 um pitch, VDD at 75 um plus the pitch, VSS 75 um above it.
if {![info exists ::env(POWER_DB)] || ![info exists ::env(POWER_TOML)]} {
    puts "ERROR: POWER_DB must name a database with the power grid, POWER_TOML the file to write"
    exit 1
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 150.0

set out [open $::env(POWER_TOML) w]
puts $out "\[power\]"
puts $out "mode = \"func\""
foreach {name first} {VDD 75.0 VSS 150.0} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set bottom [expr {[$box yMin] / double($dbu)}]
            set top [expr {[$box yMax] / double($dbu)}]
            for {set y $first} {$y < $top} {set y [expr {$y + $pitch}]} {
                if {$y > $bottom} {
                    lappend points [format {    ["TopMetal1", %.2f, %.2f],} $x $y]
                }
            }
        }
    }
    if {[llength $points] == 0} {
        puts "ERROR: no TopMetal1 strap on $name"
        exit 1
    }
    puts $out "sources.$name = \["
    puts $out [join $points "\n"]
    puts $out "\]"
}
close $out
