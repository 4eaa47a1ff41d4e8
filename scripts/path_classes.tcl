source [file join [file dirname [info script]] timing_setup.tcl]

# SETTINGS
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
set path_limit [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 20000}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "path_classes.txt"}]
set block [ord::get_db_block]
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

proc unit_of {name} {
    set parts [split $name .]
    if {[lindex $parts 0] in {u_core} || [string match g_link* [lindex $parts 0]]} {
        set unit [join [lrange $parts 0 1] .]
    } else {
        set unit [lindex $parts 0]
    }
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    return $unit
}

proc pin_kind {pin} {
    global macro_masters
    if {[get_ports -quiet [get_full_name $pin]] ne ""} { return port }
    set inst [get_property $pin instance]
    set master [get_property [get_property $inst liberty_cell] name]
    if {$master in $macro_masters} { return macro }
    if {[string match ICG* $master]} { return gate }
    return register
}

proc path_class {start end start_clock end_clock} {
    set from [pin_kind $start]
    set to [pin_kind $end]
    set start_name [get_full_name [get_property $start instance]]
    set end_name [expr {$to eq "port" ? "" : [get_full_name [get_property $end instance]]}]
    if {$from eq "port"} {
        set start_name [get_full_name $start]
    }
    if {$start_clock ne $end_clock && ($start_clock ni {clk_core clk_half clk_half_out} || $end_clock ni {clk_core clk_half clk_half_out})} {
        return [list crossing "$start_clock to $end_clock"]
    }
    if {$from eq "port" && $to eq "port"} { return [list "port to port" "[get_full_name $start] to [get_full_name $end]"] }
    if {$from eq "port"} { return [list "from port" [unit_of $end_name]] }
    if {$to eq "port"} { return [list "to port" [unit_of $start_name]] }
    if {$from eq "macro"} { return [list "macro output" "[unit_of $start_name] to [unit_of $end_name]"] }
    if {$to eq "macro"} { return [list "into macro" "[unit_of $start_name] to [unit_of $end_name]"] }
    if {$to eq "gate"} { return [list "gate enable" "[unit_of $start_name] to [unit_of $end_name]"] }
    set scoreboard {u_core.u_scoreboard}
    if {[string match ${scoreboard}* $start_name] && [string match ${scoreboard}* $end_name]} {
        return [list "scoreboard loop" [unit_of $end_name]]
    }
    return [list "register to register" "[unit_of $start_name] to [unit_of $end_name]"]
}

# PATH FIGURES
# Logic depth counts the cells that the data passes, wire length the routed
# length of every net on the way.
proc path_figures {path_end} {
    set depth 0
    set wire 0.0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        incr depth
        set db_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
            set wire [expr {$wire + [[$db_net getWire] getLength] / 1000.0}]
        }
    }
    return [list [expr {$depth - 1}] $wire]
}

# FAILING ENDPOINTS
set path_ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
    -slack_max $slack_limit -sort_by_slack]
set count [llength $path_ends]
if {$count >= $path_limit} { error "more than $path_limit endpoints below $slack_limit ps: raise PATH_LIMIT" }

array set class_count {}
array set class_failing {}
array set class_total {}
array set class_worst {}
array set class_path {}
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_property [get_property $path_end startpoint_clock] name]
    set end_clock [get_property [get_property $path_end endpoint_clock] name]
    set key [path_class $start $end $start_clock $end_clock]
    if {![info exists class_count($key)]} {
        set class_count($key) 0
        set class_failing($key) 0
        set class_total($key) 0.0
        set class_worst($key) $slack
        set class_path($key) $path_end
    }
    incr class_count($key)
    if {$slack < 0} {
        incr class_failing($key)
        set class_total($key) [expr {$class_total($key) + $slack}]
    }
    if {$slack < $class_worst($key)} {
        set class_worst($key) $slack
        set class_path($key) $path_end
    }
}

# TABLE
set out [open $report w]
puts $out "corner $corner, sdc $::env(SDC), endpoints below $slack_limit ps: $count"
puts $out [format "%-22s %-44s %6s %6s %10s %9s %5s %8s" class units below failing tns_ps worst_ps depth wire_um]
foreach key [lsort -command {apply {{a b} {
    global class_worst
    expr {$class_worst($a) < $class_worst($b) ? -1 : ($class_worst($a) > $class_worst($b) ? 1 : 0)}
}}} [array names class_count]] {
    lassign [path_figures $class_path($key)] depth wire
    puts $out [format "%-22s %-44s %6d %6d %10.1f %9.1f %5d %8.1f" [lindex $key 0] [lindex $key 1] \
        $class_count($key) $class_failing($key) $class_total($key) $class_worst($key) $depth $wire]
}
close $out

# WORST PATH OF EACH CLASS
set details [open [file rootname $report].paths.txt w]
close $details
foreach key [array names class_count] {
    set path_end $class_path($key)
    set details [open [file rootname $report].paths.txt a]
    puts $details "\n#### [lindex $key 0]: [lindex $key 1]"
    close $details
    report_checks -path_delay max -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
        -fields {fanout capacitance slew} -digits 1 >> [file rootname $report].paths.txt
}
puts "path classes: $count endpoints in [array size class_count] classes, written to $report"
