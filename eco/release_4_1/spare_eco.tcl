source [file join [file dirname [info script]] load_corners.tcl]
source $::env(ECO_CHANGE)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A metal-only change: the gates of the change are mapped onto free spare
# cells, whose pins are moved from their tie nets onto the new nets. No cell
# is added, removed, moved or resized, filler included, and only the nets
# whose pins changed are routed again.

# FORMS
# Each function of the change can be built from these spare kinds. A form
# lists its cells, each with every input pin's source: a role of the gate,
# a tie level, or the form's previous cell.
set eco_forms {
    nor2 {
        {{nor2 {A a B b}}}
        {{oai22 {A1 a A2 b B1 1 B2 1}}}
    }
    nand2 {
        {{nand2 {A a B b}}}
        {{aoi22 {A1 a A2 b B1 0 B2 0}}}
    }
    buf {
        {{buf {A a}}}
        {{delay {A a}}}
    }
    inv {
        {{inv {A a}}}
        {{nand2 {A a B 1}}}
        {{nor2 {A a B 0}}}
    }
    or_and {
        {{mux2 {A1 select A2 value B1 data B2 1}}}
        {{aoi22 {A1 select A2 value B1 data B2 1}} {inv {A previous}}}
    }
}
set eco_form_penalty 2.0                 ;# um charged for a later form and for each extra cell of a form

proc plain {name} { string map {\\ ""} $name }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# REGISTERS
# A register is found by its RTL name, whatever suffix synthesis gave it.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z_]+_$} [plain [$inst getName]] -> rtl_name]} { dict set registers $rtl_name $inst }
}

proc register_pin {name pin} {
    if {![dict exists $::registers $name]} { error "spare eco: no register $name in the layout" }
    set iterm [[dict get $::registers $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "spare eco: register $name has no pin $pin" }
    return $iterm
}

# FREE SPARES
# A spare is free while its output is open and each input is on a tie net
# of its own cluster.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} continue
    if {[string match tie* $kind]} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set open 0 }
        } elseif {$net eq "NULL" || ![string match spare_c${cluster}_* [$net getName]]} {
            set open 0
        }
    }
    if {$open} { dict lappend free $kind [list $inst $cluster [centre $inst]] }
}
dict for {kind spares} $free { puts "spare eco: [llength $spares] free $kind" }

# PLACES
# A gate aims at the mean of the pins that it joins: its registers' pins,
# the drivers of the nets that it taps and the gates next to it. Unmapped
# neighbours take their aim from the round before.
set gate_names {}
foreach gate $eco_gates {
    lassign $gate name function inputs options
    lappend gate_names $name
    dict set gate_function $name $function
    dict set gate_inputs $name $inputs
    dict set gate_options $name $options
}

proc fixed_points {name} {
    set points {}
    dict for {role source} [dict get $::gate_inputs $name] {
        switch [lindex $source 0] {
            register { lappend points [centre [[register_pin {*}[lrange $source 1 2]] getInst]] }
            net {
                set iterm [register_pin {*}[lrange $source 1 2]]
                lappend points [centre [$iterm getInst]]
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver ne "NULL"} { lappend points [centre [$driver getInst]] }
            }
        }
    }
    if {[dict exists $::gate_options $name insert]} {
        lappend points [centre [[register_pin {*}[dict get $::gate_options $name insert]] getInst]]
    }
    return $points
}

proc neighbours {name} {
    set names {}
    dict for {role source} [dict get $::gate_inputs $name] {
        if {[lindex $source 0] eq "gate"} { lappend names [lindex $source 1] }
    }
    foreach other $::gate_names {
        dict for {role source} [dict get $::gate_inputs $other] {
            if {$source eq [list gate $name]} { lappend names $other }
        }
    }
    return $names
}

set all_fixed {}
foreach name $gate_names { lappend all_fixed {*}[fixed_points $name] }
foreach name $gate_names {
    set points [fixed_points $name]
    dict set aim $name [expr {[llength $points] ? [mean $points] : [mean $all_fixed]}]
}
proc settle_aims {} {
    for {set round 0} {$round < 8} {incr round} {
        foreach name $::gate_names {
            if {[dict exists $::mapped $name]} continue
            set points [fixed_points $name]
            foreach other [neighbours $name] { lappend points [dict get $::aim $other] }
            dict set ::aim $name [mean $points]
        }
    }
}

# MAPPING
# Gates with the scarcest forms go first. Each takes the form and free
# spares nearest its aim, the cells of a form from one cluster.
set mapped [dict create]
settle_aims
proc scarcity {name} {
    set count 0
    foreach form [dict get $::eco_forms [dict get $::gate_function $name]] {
        set kind [lindex $form 0 0]
        if {[dict exists $::free $kind]} { incr count [llength [dict get $::free $kind]] }
    }
    return $count
}
set order [lsort -command {apply {{a b} { expr {[scarcity $a] - [scarcity $b]} }}} $gate_names]

foreach name $order {
    set best {}
    set forms [dict get $eco_forms [dict get $gate_function $name]]
    foreach form $forms {
        set first_kind [lindex $form 0 0]
        if {![dict exists $free $first_kind]} continue
        set penalty [expr {$eco_form_penalty * ([lsearch -exact $forms $form] > 0)}]
        foreach candidate [dict get $free $first_kind] {
            lassign $candidate inst cluster place
            set distance [distance $place [dict get $aim $name]]
            set cost [expr {$distance + $penalty}]
            set cells [list $inst]
            set complete 1
            foreach cell [lrange $form 1 end] {
                set kind [lindex $cell 0]
                set partner {}
                if {[dict exists $free $kind]} {
                    foreach other [dict get $free $kind] {
                        if {[lindex $other 1] eq $cluster && [lsearch -exact $cells [lindex $other 0]] < 0} {
                            set partner [lindex $other 0]
                            break
                        }
                    }
                }
                if {$partner eq ""} { set complete 0; break }
                lappend cells $partner
                set cost [expr {$cost + $eco_form_penalty}]
            }
            if {!$complete} continue
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $form $cells $cluster $distance] }
        }
    }
    if {![llength $best]} { error "spare eco: no free spares left for $name" }
    lassign $best cost form cells cluster distance
    dict set mapped $name [list $form $cells $cluster]
    foreach inst $cells {
        dict for {kind spares} $free {
            set index [lsearch -exact -index 0 $spares $inst]
            if {$index >= 0} { dict set free $kind [lreplace $spares $index $index] }
        }
    }
    puts [format "spare eco: %-12s %-8s on %s, %.1f um from its aim" $name [dict get $gate_function $name] \
        [join [lmap inst $cells {$inst getName}] " + "] $distance]
    settle_aims
}

# CONNECTIONS
# Dont-touch is lifted from the spares and tie nets for the edit and set
# again after it. Output nets are named after the gates.
global_route -start_incremental
set touched [dict create]
set kept_nets [dict create]
proc touch {net} {
    if {$net eq "NULL"} return
    if {![dict exists $::touched [$net getName]]} {
        dict set ::touched [$net getName] $net
        dict set ::kept_nets [$net getName] [$net isDoNotTouch]
        $net setDoNotTouch 0
    }
}

# A clock net or a net with a non-default rule is never stripped: the
# change must not reach the trees.
proc check_touchable {net} {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        error "spare eco: [$net getName] is a clock net or has a non-default rule"
    }
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    touch $net
    $iterm disconnect
    $iterm connect $net
}

dict for {name mapping} $mapped {
    lassign $mapping form cells cluster
    foreach inst $cells { $inst setDoNotTouch 0 }
    dict set output_net $name [odb::dbNet_create $block eco_$name]
}

set new_nets {}
dict for {name mapping} $mapped {
    lassign $mapping form cells cluster
    set previous ""
    foreach cell $form inst $cells {
        lassign $cell kind pins
        set last [expr {$inst eq [lindex $cells end]}]
        if {$last} {
            set net [dict get $output_net $name]
        } else {
            set net [odb::dbNet_create $block eco_${name}_[llength $new_nets]]
        }
        lappend new_nets $net
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { move_pin $iterm $net }
        }
        dict for {pin role} $pins {
            set iterm [$inst findITerm $pin]
            if {$role in {0 1}} {
                set source [list tie $role]
            } elseif {$role eq "previous"} {
                set source [list previous]
            } else {
                set source [dict get $gate_inputs $name $role]
            }
            switch [lindex $source 0] {
                tie { set target [$block findNet spare_c${cluster}_[expr {[lindex $source 1] ? "hi" : "lo"}]] }
                previous { set target $previous }
                gate { set target [dict get $output_net [lindex $source 1]] }
                register { set target [[register_pin {*}[lrange $source 1 2]] getNet] }
                net { set target [[register_pin {*}[lrange $source 1 2]] getNet] }
                default { error "spare eco: $name has an unknown source $source" }
            }
            if {$target eq "NULL"} { error "spare eco: $name/$pin has no net for $source" }
            if {[$iterm getNet] ne $target} { move_pin $iterm $target }
        }
        set previous $net
    }
}

# The inserted gates take over their pins last, once they read the old nets.
dict for {name options} $gate_options {
    if {[dict exists $options insert]} {
        move_pin [register_pin {*}[dict get $options insert]] [dict get $output_net $name]
    }
}

dict for {name mapping} $mapped {
    foreach inst [lindex $mapping 1] { $inst setDoNotTouch 1 }
}
dict for {name net} $touched {
    if {[dict get $kept_nets $name]} { $net setDoNotTouch 1 }
}

# ROUTING
dict for {name net} $touched { check_touchable $net }
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "spare eco: [dict size $mapped] gates on [llength [concat {*}[lmap {name mapping} $mapped {lindex $mapping 1}]]] spares, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $out/$::env(TO_STAGE).drc.rpt {*}$detailed_route_options
global_connect
check_placement -verbose
check_supplies

# TABLE
set table [open $out/$::env(TO_STAGE).spares.tsv w]
puts $table "gate\tfunction\tspare\tcluster\tx\ty"
dict for {name mapping} $mapped {
    lassign $mapping form cells cluster
    foreach inst $cells {
        lassign [centre $inst] x y
        puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name [dict get $gate_function $name] [$inst getName] $cluster $x $y]
    }
}
close $table

write_db $out/$::env(TO_STAGE).odb
write_def $out/$::env(TO_STAGE).def
write_verilog $out/$::env(TO_STAGE).v
report_corner_slacks "$::env(TO_STAGE) estimated" 0.05
