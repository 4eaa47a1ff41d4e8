source [file join [file dirname [info script]] load.tcl]

# Release 4.0's layout holds the 128x64 OST memory of its own release.
read_lef $platform/lef/fakeram7_128x64.lef
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(LAYOUT_DB)

# Figures of a routed layout in sign-off's terms: standard cells without
# fill and taps, and the die and core outlines.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "FIGURE placed_cells %d" $cells]
puts [format "FIGURE cell_area_um2 %.5f" $area]
puts [format "FIGURE core_area_um2 %.5f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
puts [format "FIGURE die_area_um2 %.5f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
