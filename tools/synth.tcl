lassign $argv out sdc
set platform $::env(PLATFORM_DIR)
file mkdir $out

# LIBRARIES
# The slow corner comes first, since the first file sets the units, and the
# macros' views come last. All three flavors are offered.
foreach flavor {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# CELLS
# DFFHQx4 has no scan twin, so every register maps to DFFHQN, which the scan
# step swaps for SDFH. Scan flops, clock gates, latches, the falling-edge and
# asynchronous flops and the platform's crowded small cells stay out.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# REGISTERS
# Registers keep their names and are neither joined nor inverted, so the
# layout's scan and the equivalence check find the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The successor table (512 x 9 bits) and the per-tag state are flop arrays
# by design, above the default limit of 4096 bits.
set_memory_limit 16384

# DESIGN
set sources [glob rtl/*.sv]
set package rtl/dmu_pkg.sv
read_rtl -top dmu \
    $package {*}[lsort [lsearch -all -inline -not -exact $sources $package]]
read_sdc -read_dir /opt/signoff $sdc

# REVISION
# Each bit of the REVISION register keeps its own tie cell and net, so that
# a metal change can give the register another value.
set revision_ties [get_cells -hierarchical {u_config.g_revision*.u_tie}]
if {[llength $revision_ties] != 8} { error "expected 8 REVISION tie wrappers, found [llength $revision_ties]" }
set_dont_touch $revision_ties
set_thread_count 8

synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/dmu.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
