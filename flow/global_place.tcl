source [file join [file dirname [info script]] open.tcl]
set out $::env(STAGE_DIR)

# GLOBAL PLACEMENT
# Timing-driven from the first run, with the tree's latency foreseen at the
# ports.
global_placement -timing_driven -virtual_cts -density $place_density -random_seed 1

# SCAN CHAINS
if {$::env(SCAN) eq "1"} {
    source $flow_dir/scan_stitch.tcl
}

# SPARE CELLS
source $flow_dir/spares.tcl

# CHECKS
check_macros
check_supplies 0
check_constraints

estimate_parasitics -placement
write_timing_reports $out/3_1_gplace
write_db $out/3_1_gplace.odb
write_def $out/3_1_gplace.def
write_verilog $out/3_1_gplace.v
