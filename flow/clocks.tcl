# Nets of a clock tree below a root net, through the tree's buffers and
# inverters. Clock gates and registers end the walk.
proc clock_tree_nets {root} {
    set found [list $root]
    set frontier [list $root]
    while {[llength $frontier]} {
        set further {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                set output [$inst findITerm Y]
                if {[$output getNet] eq "NULL"} continue
                lappend further [$output getNet]
            }
        }
        lappend found {*}$further
        set frontier $further
    }
    return $found
}

proc register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        if {![[$inst getMaster] isSequential]} continue
        # A clock gate sits a level above the registers behind it.
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        lappend pins $iterm
    }
    return $pins
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Rising-edge arrival of a clock at a pin at one corner, midway between early
# and late, in ps.
proc clock_arrival {pin clock corner} {
    set object [get_pins -quiet $pin]
    if {![llength $object]} { set object [get_ports $pin] }
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $object]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock_arrival: no rising $clock edge at $pin"
    }
    expr {($early + $late) / 2}
}

# Latency of every register of each clock at each corner: count, least,
# mean and most, in ps.
proc report_latencies {clocks} {
    set summary {}
    foreach clock $clocks {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set times [dict values $pins]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set least [tcl::mathfunc::min {*}$times]
            set most [tcl::mathfunc::max {*}$times]
            dict set summary $clock $corner [list [llength $times] $least $mean $most]
            puts [format "LATENCY %-12s %-5s %5d registers  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
                $clock $corner [llength $times] $least $mean $most [expr {$most - $least}]]
        }
    }
    return $summary
}
