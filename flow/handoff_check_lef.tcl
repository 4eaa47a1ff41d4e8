read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}

read_lef $::env(ABSTRACT)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} { error "abstract: $::env(ABSTRACT) holds no cell [$block getName]" }

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# Die edges that a shape touches, none for a strap inside the die
proc edges_of {box} {
    global die
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    return $edges
}

# SIZE
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults "SIZE [um [$master getWidth]] BY [um [$master getHeight]] differs from the die, [um [$die dx]] BY [um [$die dy]]"
}

# PINS
set pins 0
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend faults "port $name has no PIN"
        continue
    }
    incr pins
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
        lappend faults "PIN $name is [$mterm getIoType] [$mterm getSigType], the port [$bterm getIoType] [$bterm getSigType]"
    }
    if {[$bterm getSigType] in {POWER GROUND}} { dict lappend supplies [$bterm getSigType] $name }
    set wanted {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict set wanted "[[$box getTechLayer] getName] [edges_of $box]" 1 }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict set found "[[$box getTechLayer] getName] [edges_of $box]" 1 }
    }
    if {![dict size $found]} {
        lappend faults "PIN $name has no shape"
    } elseif {[lsort [dict keys $found]] ne [lsort [dict keys $wanted]]} {
        lappend faults "PIN $name stands on [join [lsort [dict keys $found]] {, }], the port on [join [lsort [dict keys $wanted]] {, }]"
    }
}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} { lappend faults "PIN [$mterm getName] is no port of the layout" }
}
foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} { lappend faults "no $type pin" }
}

# OBSTRUCTIONS
# The signal layers are blocked over the whole die.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
        if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            set covered 1
        }
    }
    if {!$covered} { lappend faults "no obstruction on $layer covers the die" }
}

foreach fault $faults { puts "abstract: $fault" }
puts [format "abstract: %d of %d ports as PINs, supplies %s, SIZE %s BY %s" \
    $pins [llength [$block getBTerms]] [join [dict values $supplies] " "] [um [$master getWidth]] [um [$master getHeight]]]
if {[llength $faults]} {
    puts "ABSTRACT FAIL: [llength $faults] fault(s) in $::env(ABSTRACT)"
    exit 1
}
puts "ABSTRACT PASS: $::env(ABSTRACT)"
