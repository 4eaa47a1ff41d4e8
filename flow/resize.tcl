source [file join [file dirname [info script]] open.tcl]
set out $::env(STAGE_DIR)

# PORT BUFFERS AND DESIGN RULES
buffer_ports
estimate_parasitics -placement
repair_design_all_nets 0

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

estimate_parasitics -placement
write_timing_reports $out/3_2_resize
write_db $out/3_2_resize.odb
write_def $out/3_2_resize.def
