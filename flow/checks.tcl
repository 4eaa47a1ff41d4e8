# The object queries are wrapped while the SDC is read, and every query that
# comes back empty is collected. The timer alone would only warn.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::sdc_unmatched {}
    foreach command $queries {
        rename ::$command ::strict_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::strict_COMMAND {*}$args]
            if {![llength $found]} { lappend ::sdc_unmatched "COMMAND $args" }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach command $queries {
        rename ::$command {}
        rename ::strict_$command ::$command
    }
    if {$failed} { error $message }
    if {[llength $::sdc_unmatched]} {
        puts [join $::sdc_unmatched "\n"]
        error "read_sdc_strict: [llength $::sdc_unmatched] queries in $file match nothing"
    }
    puts "read_sdc_strict: every query in $file matches"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            puts "macro $name is not placed"
            incr faults
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        # Pin edges on 0.144 um and lower edges on the M4 pitch, as placed.
        set pin_edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] - 24 : [$box xMin]}]
        if {$pin_edge % 144 || [$box yMin] % 48} {
            puts "macro $name is off the track grid"
            incr faults
        }
        foreach {other_name other} $boxes {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                puts "macro $name overlaps $other_name"
                incr faults
            }
        }
        lappend boxes $name $box
    }
    if {$faults} { error "check_macros: $faults fault(s)" }
    puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# The grid's own connectivity is judged only where cells stand in rows:
# after global placement they don't touch the rails yet.
proc check_supplies {{grid 1}} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                incr faults
            }
        }
    }
    if {$grid} {
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net} message]} {
                puts $message
                incr faults
            }
        }
    }
    if {$faults} { error "check_supplies: $faults fault(s)" }
    puts "check_supplies: every supply pin is on its net[expr {$grid ? " and both grids are joined" : ""}]"
}

proc check_constraints {} {
    set report [sta::with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }]
    # The spare flops have their clock pins tied low on purpose, and the spare
    # inventory checks those ties, so they are the only unclocked pins let
    # through here.
    set spare_clocks [llength [regexp -all -inline -line {^\s+spare_c\d+_flop_\d+/CLK$} $text]]
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$} $line] || [regexp {^\s+spare_c\d+_flop_\d+/CLK$} $line]} continue
        if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count] && $count == $spare_clocks} continue
        lappend lines $line
    }
    if {[llength $lines]} {
        puts [join $lines "\n"]
        error "check_constraints: the timing setup is not clean"
    }
    puts "check_constraints: no unconstrained endpoint, unclocked register, loop or bad generated clock"
}

# Sign-off judges slew and load on every net, also on scan_en and
# scan_mode, which the constraints of each mode hold constant, so that the
# repair sees no slew on them. Their case is lifted while the limits are
# repaired.
proc repair_design_all_nets {scan_value} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design
    set_case_analysis $scan_value [get_ports {scan_en scan_mode}]
}
