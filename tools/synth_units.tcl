lassign $argv out sdc
set platform $::env(PLATFORM_DIR)
file mkdir $out

# LIBRARIES
# The same libraries as synth.tcl, and release 4.1's OST memory besides, so
# that one script counts the RTL of either release.
foreach flavor {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# CELLS AND REGISTERS
# The settings of synth.tcl, so that the flops match the flat netlist's.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit 16384

# DESIGN
set sources [glob rtl/*.sv]
set package rtl/dmu_pkg.sv
read_rtl -top dmu \
    $package {*}[lsort [lsearch -all -inline -not -exact $sources $package]]

# UNIT BORDERS
# dmu_reset is left to the top level and each wrapper to the unit that holds
# it, which is how the census script counts them.
set_keep_hierarchy {
    dmu_core dmu_issue dmu_scoreboard dmu_successor dmu_ost dmu_link_out
    dmu_rob dmu_replay dmu_cycle dmu_req_port dmu_route dmu_rsp_port
    dmu_tx_link dmu_rx_link dmu_ring dmu_config
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# REVISION
# Release 4.1's RTL has no REVISION tie wrappers. Where they exist, they keep
# their own cells as in synth.tcl.
set revision_ties [get_cells -quiet -hierarchical {u_config.g_revision*.u_tie}]
if {[llength $revision_ties] ni {0 8}} { error "expected 0 or 8 REVISION tie wrappers, found [llength $revision_ties]" }
if {[llength $revision_ties] > 0} { set_dont_touch $revision_ties }

set_thread_count 4

synthesize -effort high

# RESULTS
write_netlist $out/dmu.v
report_results > $out/results.txt
