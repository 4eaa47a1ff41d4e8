source [file join [file dirname [info script]] open_corners.tcl]
source $flow_dir/cell_mix.tcl
set out $::env(STAGE_DIR)

# DETAILED ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $out/5_route.drc.rpt {*}$detailed_route_options

# A second pass where the first leaves violations. Runs at four threads
# stopped with 54 to 59 shorts and spacing faults beside the reorder
# buffer's fourth memory, and a second pass on the routed layout cleared them.
set report [open $out/5_route.drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
if {$violations} {
    puts "route: $violations violations after the first pass, routing again"
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $out/5_route.drc.rpt {*}$detailed_route_options
}

# FILL
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. Each flavor has its own, since a gap takes the
# implant of the cells beside it. Every gap is filled and the taps stay.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/5_route.odb
write_def $out/5_route.def
write_verilog $out/5_route.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
read_spef $out/5_route.spef
write_timing_reports $out/5_route
report_cell_mix
