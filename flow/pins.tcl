# PINS FROM THE ABSTRACT
# The chip's floorplan holds four of these blocks on the committed abstract,
# so every pin is placed exactly where the abstract has it. The pinout was
# derived in release 1.0 from the macro places and the router and PHY edges
# (dmu specification, section Floorplan), and is frozen since. The placer's
# own pin placement moved the short edges' pins with each new netlist.
set block [ord::get_db_block]
set abstract [open [file join $flow_dir .. views dmu.lef]]
set pin ""
set placed 0
foreach line [split [read $abstract] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set layer ""
        set rects 0
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        if {[incr rects] > 1} { error "pins: $pin has more than one shape in the abstract" }
        if {[$block findBTerm $pin] eq "NULL"} { error "pins: $pin of the abstract is no port of the netlist" }
        place_pin -pin_name $pin -layer $layer \
            -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr placed
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*\$" $line]} {
        if {!$rects} { error "pins: $pin has no shape in the abstract" }
        set pin ""
    }
}
close $abstract
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
if {$placed != $ports} { error "pins: the abstract places $placed pins, the netlist has $ports signal ports" }
puts "pins: $placed pins placed from the abstract"
