set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF)
set work $handoff/work
file mkdir $work

read_db $::env(HANDOFF_DB)
set_thread_count $::env(THREADS)

# LIBRARIES
# The memories have a typical view only, and it serves every corner.
proc read_corner_libraries {process {corner ""}} {
    set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach flavor {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            read_liberty {*}$where $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_${stamp}.lib.gz
        }
        read_liberty {*}$where $::platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty {*}$where $::platform/lib/NLDM/$macro.lib
    }
}

# The layout tool stamps its name and version on the first line of every
# text view. The views that are committed leave that line out, so that they
# stay the same across tool versions that write the same data.
proc drop_tool_stamp {from to} {
    set input [open $from]
    set output [open $to w]
    set first 1
    while {[gets $input line] >= 0} {
        if {$first && [string match "*generated-by:*" $line]} {
            set first 0
            continue
        }
        set first 0
        puts $output $line
    }
    close $input
    close $output
}
