source [file join [file dirname [info script]] handoff_open.tcl]
set tech [ord::get_db_tech]

# VIA RESISTANCE
# The platform's setRC.tcl gives each cut's resistance in kilohms, the unit
# of the Liberty files, for the wire estimates. The database holds ohms per
# cut, so the values are read from that file and scaled, rather than sourced.
set rc_file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} continue
    set ohms [expr {$kilohms * 1000.0}]
    [$tech findLayer $layer] setResistance $ohms
    puts [format "handoff: %s %.1f ohm per cut" $layer $ohms]
    incr cuts
}
close $rc_file
if {!$cuts} { error "handoff: no via resistance in $platform/setRC.tcl" }

# EXTRACTION
# The platform's rules hold one model, so the three corners share one
# extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/dmu_SS.spef
foreach corner {TT FF} {
    file delete $handoff/dmu_$corner.spef
    file link -hard $handoff/dmu_$corner.spef $handoff/dmu_SS.spef
}
