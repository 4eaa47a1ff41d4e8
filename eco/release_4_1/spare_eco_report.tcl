source [file join [file dirname [info script]] load_corners.tcl]

# Slack, slew and load of every net of the spare ECO at each corner, on the
# extracted wires of this mode, and the worst paths through the new logic.
foreach corner {SS TT FF} { read_spef -corner $corner $::env(SPEF_IN) }
set mode $::env(MODE)
set block [ord::get_db_block]

set nets [get_nets eco_*]
if {![llength $nets]} { error "spare eco report: the layout has no eco_* nets" }
foreach corner {SS TT FF} {
    foreach net $nets {
        set name [get_full_name $net]
        set setup [get_property [find_timing_paths -through $net -path_delay max -corner $corner] slack]
        set hold [get_property [find_timing_paths -through $net -path_delay min -corner $corner] slack]
        set slew 0.0
        foreach pin [get_pins -of_objects $net] {
            with_output_to_variable report { report_slews -corner $corner $pin }
            foreach value [regexp -all -inline {\d+\.\d+} $report] { set slew [expr {max($slew, $value)}] }
        }
        with_output_to_variable report { report_net -corner $corner -digits 2 $name }
        if {![regexp {Total capacitance:\s+(\S+)} $report -> load]} { error "spare eco report: no capacitance for $name" }
        puts [format "ECO_NET %s %s %s setup %.1f hold %.1f slew %.1f load %s fF" $mode $corner $name \
            $setup $hold $slew $load]
    }
}

foreach corner {SS TT FF} {
    puts "ECO_PATH $mode $corner setup"
    report_checks -through [get_nets eco_*] -path_delay max -corner $corner -fields {slew cap fanout} -digits 1
    puts "ECO_PATH $mode $corner hold"
    report_checks -through [get_nets eco_*] -path_delay min -corner $corner -fields {slew cap fanout} -digits 1
}
