set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# CORNERS
# The memories have only a typical view, which both corners share.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach flavor {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_${stamp}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

read_db $::env(STAGE_DIR)/$::env(FROM_STAGE).odb
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built 1 }
read_sdc_strict $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
# Options that the layout tool adds to some commands come from its hooks.
set cts_options {}
set detailed_route_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
