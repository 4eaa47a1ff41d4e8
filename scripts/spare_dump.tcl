read_db $::env(STAGE_DB)
if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} { source $::env(CASE_TCL) }

# One line for every spare cell, its pins, the far ends of its nets and its
# tie nets, and one for every other standard cell, with places in um:
#   core X0 Y0 X1 Y1
#   spare NAME MASTER X Y AREA STATUS DONT_TOUCH
#   input NAME PIN NET DRIVER DRIVER_MASTER X Y
#   output NAME PIN NET LOADS DRIVERS
#   load NAME NET LOAD LOAD_PIN X Y
#   net NAME DONT_TOUCH LOADS
#   cell NAME X Y AREA
# A pin on no net shows the net as '-', and a net without a driver shows the
# driver, its master and its place as '-'. A port stands as a driver or load
# with PORT for its master or pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dump [open $::env(DUMP) w]

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

proc middle {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ports that feed a net drive it, and the others load it.
proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lappend found [$inst getName] [[$inst getMaster] getName] {*}[middle [$inst getBBox]]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] PORT {*}[middle [$bterm getBBox]] }
    }
    return $found
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lappend found [$inst getName] [[$iterm getMTerm] getName] {*}[middle [$inst getBBox]]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { lappend found [$bterm getName] PORT {*}[middle [$bterm getBBox]] }
    }
    return $found
}

set core [$block getCoreArea]
puts $dump "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

set spares 0
set cells 0
set tie_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    lassign [middle [$inst getBBox]] x y
    set area [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
    if {![string match spare_* $name]} {
        puts $dump "cell $name $x $y $area"
        incr cells
        continue
    }
    puts $dump "spare $name [$master getName] $x $y $area [$inst getPlacementStatus] [$inst isDoNotTouch]"
    incr spares
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} {
                puts $dump "output $name $pin - 0 0"
                continue
            }
            set net_loads [loads $net]
            set net_drivers [drivers $net]
            puts $dump "output $name $pin [$net getName] [expr {[llength $net_loads] / 4}] [expr {[llength $net_drivers] / 4}]"
            foreach {load load_pin load_x load_y} $net_loads {
                puts $dump "load $name [$net getName] $load $load_pin $load_x $load_y"
            }
            if {[string match TIE* [$master getName]]} { lappend tie_nets $net }
            continue
        }
        if {$net eq "NULL"} {
            puts $dump "input $name $pin - - - - -"
            continue
        }
        set driver [lrange [drivers $net] 0 3]
        if {![llength $driver]} { set driver {- - - -} }
        puts $dump "input $name $pin [$net getName] [join $driver]"
    }
}

# TIE NETS
foreach net $tie_nets {
    puts $dump "net [$net getName] [$net isDoNotTouch] [expr {[llength [loads $net]] / 4}]"
}
close $dump
puts "spare dump: $spares spare cells and $cells other cells written to $::env(DUMP)"
