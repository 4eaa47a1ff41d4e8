source [file join [file dirname [info script]] load_corners.tcl]
source $flow_dir/cell_mix.tcl
set out $::env(STAGE_DIR)
set mode $::env(MODE)
set block [ord::get_db_block]

# Hold is repaired on the routed layout, one mode a session, on the wires
# that the extraction session wrote. The estimates of the earlier stages
# left shift hold 20 to 35 ps short of what they promised.
foreach corner {SS TT FF} { read_spef -corner $corner $::env(SPEF_IN) }
remove_fillers

# REPAIR
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental

# Limits first, on the extracted wires, then hold.
repair_design_all_nets [expr {$mode eq "shift"}]
repair_timing -hold -hold_margin [dict get $eco_hold_margin $mode] -setup_margin 0 {*}$eco_repair_options

# Only the new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Nets on a changed cell lose their wires, since their pins moved or are new.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $mode, [llength $changed] cells new or resized, [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $out/$::env(TO_STAGE).drc.rpt {*}$detailed_route_options
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

write_db $out/$::env(TO_STAGE).odb
write_def $out/$::env(TO_STAGE).def
write_verilog $out/$::env(TO_STAGE).v
report_cell_mix
