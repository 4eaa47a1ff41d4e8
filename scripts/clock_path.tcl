source [file join [file dirname [info script]] timing_setup.tcl]
unset_timing_derate

# CLOCK PATHS
# Each pin's latest clock arrival, stage by stage from the clock port, read
# as the launch of the path that leaves the pin's register or macro.
foreach name $::env(CLOCK_PINS) {
    set pin [get_pins $name]
    puts [format "CLOCK PIN %s %s %s arrival %.1f" $::env(MODE) $::env(CORNER) $name [get_property $pin arrival_max_rise]]
    report_checks -from $pin -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
