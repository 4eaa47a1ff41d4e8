source [file join [file dirname [info script]] load_corners.tcl]
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EDITS
remove_fillers
global_route -start_incremental
source $::env(PATCH_TCL)
puts "patch: [llength $patch_cells] cells added, [llength $patch_removed] removed"

# PLACEMENT
# An isolation buffer goes beside the register that drives it. Any other new
# cell goes to the mean of the drivers of its inputs and the loads of its
# output, isolation buffers left out, so that the patch gathers near its
# endpoint and the logic it taps. Cells that meet only new cells follow once
# those have a place, and a few rounds then settle the chain.
proc patch_neighbours {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            if {[lsearch -exact $::patch_isolation [$neighbour getName]] >= 0} continue
            if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                lappend places [$neighbour getLocation]
            }
        }
    }
    return $places
}

proc patch_place {inst places} {
    set xs 0
    set ys 0
    foreach place $places {
        lassign $place x y
        incr xs $x
        incr ys $y
    }
    $inst setLocation [expr {$xs / [llength $places]}] [expr {$ys / [llength $places]}]
    $inst setPlacementStatus PLACED
}

foreach name $patch_isolation {
    set inst [$block findInst $name]
    set driver [lindex [[[$inst findITerm A] getNet] getITerms] 0]
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    patch_place $inst [list [[$driver getInst] getLocation]]
}
set unplaced {}
foreach name $patch_cells {
    if {[lsearch -exact $patch_isolation $name] < 0} { lappend unplaced [$block findInst $name] }
}
set new_cells $unplaced
while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
        set places [patch_neighbours $inst]
        if {[llength $places]} {
            patch_place $inst $places
        } else {
            lappend waiting $inst
        }
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "patch: [llength $waiting] new cells meet no placed cell"
    }
    set unplaced $waiting
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells { patch_place $inst [patch_neighbours $inst] }
}

# Only the new cells move.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $patch_cells [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
set rerouted 0
foreach name $patch_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "patch: $rerouted nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $out/$::env(TO_STAGE).drc.rpt {*}$detailed_route_options

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

write_db $out/$::env(TO_STAGE).odb
write_def $out/$::env(TO_STAGE).def
