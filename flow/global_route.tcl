source [file join [file dirname [info script]] open_corners.tcl]
source $flow_dir/clocks.tcl
source $flow_dir/cell_mix.tcl
set out $::env(STAGE_DIR)

# MEMORY PIN EDGES
# A via dropped straight onto a memory pin has an M4 pad that comes too close
# to the macro's own M4 supply shapes. An M5 blockage over each pin column
# makes the router leave the pins on M4 first and climb beyond it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set inside [expr {round($pin_keepout_inside * $dbu)}]
set outside [expr {round($pin_keepout_outside * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]
    }
}

# GLOBAL ROUTE
# Signals and clocks stay on M2 to M7; M8 and M9 carry only the supply mesh.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out/5_1_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
write_timing_reports $out/5_1_grt_before
global_route -start_incremental
repair_design_all_nets 0
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental

# CHECKS
check_macros
check_supplies

estimate_parasitics -global_routing
write_timing_reports $out/5_1_grt
report_latencies {clk_core clk_half clk_rx0 clk_rx1 clk_ring}
report_cell_mix
write_db $out/5_1_grt.odb
