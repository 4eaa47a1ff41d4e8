source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)

source $flow_dir/checks.tcl
read_verilog $::env(NETLIST)
link_design dmu
read_sdc_strict $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# REVISION TIE CELLS
# Each REVISION bit keeps its own tie cell and net through every repair, so
# that a metal change can move a bit to another tie cell.
set revision_ties [get_cells u_config.g_revision*.u_tie.*.u_cell]
if {[llength $revision_ties] != 8} { error "expected 8 REVISION tie cells, found [llength $revision_ties]" }
set_dont_touch $revision_ties
set_dont_touch [get_nets u_config.g_revision*.u_tie.value]

# OUTLINE
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PINS
# The elastic buffers are placed by their links' pins.
source $flow_dir/pins.tcl

# MACROS
source $flow_dir/macros.tcl

# TAPS
# Row pieces narrower than 14 um next to a macro get no tap, so the pin
# channels inside the macro pairs are left without rows.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14.0

# POWER
source $flow_dir/pdn.tcl

# SCAN FLOPS
if {$::env(SCAN) eq "1"} {
    source $flow_dir/scan_swap.tcl
}

# CHECKS
check_macros
check_supplies

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
write_verilog $out/2_floorplan.v
