# One OST macro is moved off its tracks and onto its neighbour.
source flow/load.tcl
source flow/checks.tcl
read_db $::env(STAGE_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {$moved eq ""} {
        set moved $inst
        $inst setPlacementStatus PLACED
    } else {
        $moved setLocation [expr {[lindex [$inst getOrigin] 0] + 1}] [lindex [$inst getOrigin] 1]
        break
    }
}
check_macros
