set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# CORNERS
# Sign-off's three corners. The memories have only a typical view.
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach flavor {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${stamp}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

read_db $::env(STAGE_DIR)/$::env(FROM_STAGE).odb
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
set cts_options {}
set detailed_route_options {}
set eco_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# Extraction takes each cut's resistance from the technology, which has
# none, so the platform's via values are copied there.
proc set_cut_resistances {} {
    set file [open $::platform/setRC.tcl]
    foreach line [split [read $file] \n] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        }
    }
    close $file
}

# Worst setup and hold slack of each corner, the five worst endpoints and
# every endpoint under the bound, up to 40.
proc report_corner_slacks {title {bound 0.0}} {
    foreach corner {SS TT FF} {
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
            set slacks {}
            foreach path_end $ends {
                lappend slacks [list [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
            }
            set slacks [lsort -real -index 0 $slacks]
            set under 0
            set index 0
            foreach item $slacks {
                lassign $item slack pin
                if {$slack < $bound} { incr under }
                if {$index < 5 || ($slack < $bound && $under <= 40)} {
                    puts [format "SLACK_END %s %s %s %.1f %s" $title $corner $check $slack $pin]
                }
                incr index
            }
            set worst [expr {[llength $slacks] ? [format %.1f [lindex $slacks 0 0]] : "none"}]
            puts [format "SLACK %s %s %s %s %d" $title $corner $check $worst $under]
        }
    }
}
