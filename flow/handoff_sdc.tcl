source [file join [file dirname [info script]] handoff_open.tcl]
set mode $::env(MODE)

# CORNERS
# Port budgets count from the register nearest the mean clock arrival, and
# that register is chosen over all three corners.
define_corners SS TT FF
foreach corner {SS TT FF} {
    read_corner_libraries $corner $corner
    read_spef -corner $corner $handoff/dmu_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/dmu_$mode.sdc
write_sdc $work/dmu_$mode.sdc
drop_tool_stamp $work/dmu_$mode.sdc $work/dmu_$mode.unstamped.sdc

# With several corners loaded, the writer names the first corner's library
# for every driving cell, and a session of another corner has no such
# library. The name is left out, so that each corner finds its own cell.
# The timing model counts the delay of an input's driving cell into every
# arc from that input, clocks included, so the model is written from a
# second copy without driving cells. The chip gives the drivers of its own.
set input [open $work/dmu_$mode.unstamped.sdc]
set output [open $handoff/dmu_$mode.sdc w]
set model [open $work/dmu_${mode}_no_driver.sdc w]
set drivers 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {[string index $line end] eq "\\"} { error "handoff: set_driving_cell runs over several lines in $work/dmu_$mode.sdc" }
        regsub {\s-library\s+\S+} $line "" line
        puts $output $line
        incr drivers
        continue
    }
    puts $output $line
    puts $model $line
}
close $input
close $output
close $model
if {!$drivers} { error "handoff: $work/dmu_$mode.sdc holds no set_driving_cell" }
puts "handoff: $drivers driving cells left out of $work/dmu_${mode}_no_driver.sdc"
