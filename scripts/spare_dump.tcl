read_db $::env(STAGE_DB)
if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} { source $::env(CASE_TCL) }

# One line for every spare cell, its pins and its tie nets, and one for
# every other standard cell, with places in um:
#   core X0 Y0 X1 Y1
#   spare NAME MASTER X Y AREA STATUS DONT_TOUCH
#   input NAME PIN NET DRIVER DRIVER_MASTER
#   output NAME PIN NET LOADS
#   net NAME DONT_TOUCH LOADS
#   cell NAME X Y AREA
# A pin on no net shows the net as '-'.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dump [open $::env(DUMP) w]

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

set core [$block getCoreArea]
puts $dump "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

set spares 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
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
                puts $dump "output $name $pin - 0"
            } else {
                puts $dump "output $name $pin [$net getName] [loads $net]"
            }
            continue
        }
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$net eq "NULL"} {
            puts $dump "input $name $pin - - -"
        } elseif {$driver eq "NULL"} {
            puts $dump "input $name $pin [$net getName] - -"
        } else {
            puts $dump "input $name $pin [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"
        }
    }
}
foreach net [$block getNets] {
    if {![string match spare_* [$net getName]]} continue
    puts $dump "net [$net getName] [$net isDoNotTouch] [loads $net]"
}
close $dump
puts "spare dump: $spares spare cells and $cells other cells written to $::env(DUMP)"
