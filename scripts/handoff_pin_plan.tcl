# Pin plan of the floorplan database, one line a port, for check_handoff.py

set db [odb::dbDatabase_create]
odb::read_db $db $::env(HANDOFF_FLOORPLAN)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set out [open $::env(HANDOFF_PLAN) w]
puts $out "die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] == [$die yMax]} {
                set side north
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } elseif {[$box xMin] == [$die xMin]} {
                set side west
            } else {
                set side inside
            }
            puts $out "pin $name [$bterm getSigType] [$bterm getIoType] $layer $side"
        }
    }
}
puts $out "end"
close $out
