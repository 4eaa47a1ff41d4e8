source [file join [file dirname [info script]] open_corners.tcl]
source $flow_dir/clocks.tcl
source $flow_dir/cell_mix.tcl
set out $::env(STAGE_DIR)

# The constraints were read again with the tree in place, so the port delays
# now count from the registers' mean arrival.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_reports $out/4_1_tree
report_cell_mix

# SPARE FLOPS
# With the tree built, the spare flops are kept from repair like the other
# spares.
set_dont_touch [get_cells spare_*_flop_*]

# SETUP AND HOLD
# Both corners are loaded. Hold gets a margin for the step from estimated to
# extracted wires.
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin 0

# The divider flop is clocked at the root of the clk_core tree, so its phase
# output reaches clk_core registers up to 300 ps ahead of their clock. That
# net belongs to the clk_half clock network, where repair inserts nothing, so
# each load that still fails hold is split off behind a buffer of its own and
# repaired again.
set index 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [$path_end pin] \
        -buffer_name hold_split_$index -net_name hold_split_$index
    incr index
}
puts "cts: $index hold endpoints split from the clock network"
if {$index} {
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $cts_hold_margin -setup_margin 0
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# CHECKS
check_macros
check_supplies

estimate_parasitics -placement
write_timing_reports $out/4_cts
report_latencies {clk_core clk_half clk_rx0 clk_rx1 clk_ring}
report_cell_mix
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/4_cts.drv.rpt
write_db $out/4_cts.odb
