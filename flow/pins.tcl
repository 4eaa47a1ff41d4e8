# PINS FROM THE REFERENCE ABSTRACT
# Every pin keeps the edge, layer, shape and order that it has in the
# reference abstract (release 3.0's). Pins closer than pin_group_gap stay one
# group at their old pitch, and the gaps between groups and to the corners
# shrink in one proportion per edge, so that the groups fill the new edge as
# they filled the old one. Each group starts on the pin layer's tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set reference [open $::env(PIN_REFERENCE)]
set reference_width ""
set pin ""
set pins {}
foreach line [split [read $reference] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height] && $reference_width eq ""} {
        set reference_width $width
        set reference_height $height
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set layer ""
        set rects 0
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        if {[incr rects] > 1} { error "pins: $pin has more than one shape in the reference abstract" }
        if {[$block findBTerm $pin] eq "NULL"} { error "pins: $pin of the reference abstract is no port of the netlist" }
        lappend pins [list $pin $layer $x1 $y1 $x2 $y2]
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*\$" $line]} {
        if {!$rects} { error "pins: $pin has no shape in the reference abstract" }
        set pin ""
    }
}
close $reference
if {$reference_width eq ""} { error "pins: the reference abstract gives no size" }

# EDGES
# A pin's edge is the nearest one in the reference. Along the north and
# south edges the position is x, along the others y.
set edges {north {} south {} west {} east {}}
foreach item $pins {
    lassign $item name layer x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set distances [list west $x east [expr {$reference_width - $x}] south $y north [expr {$reference_height - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set along [expr {$edge in {north south} ? $x : $y}]
    dict lappend edges $edge [list $along $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x $y]
}

proc snap_track {position} {
    expr {$::pin_track_offset + round(($position - $::pin_track_offset) / $::pin_track_pitch) * $::pin_track_pitch}
}

set placed 0
dict for {edge members} $edges {
    set members [lsort -real -index 0 $members]

    # GROUPS
    set groups {}
    set group {}
    set last ""
    foreach member $members {
        set along [lindex $member 0]
        if {$last ne "" && $along - $last > $pin_group_gap} {
            lappend groups $group
            set group {}
        }
        lappend group $member
        set last $along
    }
    if {[llength $group]} { lappend groups $group }

    # RE-SPACING
    set old_length [expr {$edge in {north south} ? $reference_width : $reference_height}]
    set new_length [expr {$edge in {north south} ? $die_width : $die_height}]
    set pinned 0.0
    foreach group $groups {
        set pinned [expr {$pinned + [lindex $group end 0] - [lindex $group 0 0]}]
    }
    set scale [expr {($new_length - $pinned) / ($old_length - $pinned)}]
    set cursor [expr {$scale * [lindex $groups 0 0 0]}]
    set previous_end ""
    foreach group $groups {
        set first [lindex $group 0 0]
        set start [snap_track $cursor]
        if {$previous_end ne "" && $start - $previous_end < $pin_spacing} {
            error "pins: the group from [lindex $group 0 1] on the $edge edge would overlap the one before it"
        }
        foreach member $group {
            lassign $member along name layer width height x y
            set position [expr {$start + $along - $first}]
            switch $edge {
                north { set location [list $position [expr {$y - $reference_height + $die_height}]] }
                south { set location [list $position $y] }
                west { set location [list $x $position] }
                east { set location [list [expr {$x - $reference_width + $die_width}] $position] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
            incr placed
        }
        set previous_end $position
        set next [lsearch -exact $groups $group]
        if {$next + 1 < [llength $groups]} {
            set cursor [expr {$position + $scale * ([lindex $groups $next+1 0 0] - $along)}]
        }
    }
    if {$previous_end > $new_length} { error "pins: the $edge edge's pins run past its end" }
}

set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
if {$placed != $ports} { error "pins: the reference abstract places $placed pins, the netlist has $ports signal ports" }
puts "pins: $placed pins placed on the reference abstract's edges in its order"
