source [file join [file dirname [info script]] open.tcl]
set out $::env(STAGE_DIR)

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER
# The clock trees are not built yet, so the clocks get a fixed slew and the
# root muxes the power of one clock buffer, not that of driving every
# register straight.
set_clock_transition 40 [all_clocks]
set_power_activity -global -activity $drop_activity -duty 0.5
estimate_parasitics -placement
report_power > $out/3_3_place.power.rpt
# The memories are found by master, since no cell filter finds them here.
set memories 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_power $master]} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    incr memories
}
if {$memories != 12} { error "grid drop: $memories memories given power, expected 12" }
puts "grid drop: $memories memories at their power from the settings"
foreach inst [get_cells u_reset.u_*_mux.u_mux] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $root_mux_power
}

# DROP
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $out/3_3_place.$net.csv
}
