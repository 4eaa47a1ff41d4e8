source [file join [file dirname [info script]] load_corners.tcl]

# The layout is extracted in a session of its own, which writes nothing but
# the parasitics, since extraction drops the router's patches.
set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
foreach corner {SS TT FF} { read_spef -corner $corner $::env(SPEF_OUT) }
report_corner_slacks "$::env(TITLE)" $::env(SLACK_BOUND)
