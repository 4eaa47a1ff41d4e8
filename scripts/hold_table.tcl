source [file join [file dirname [info script]] timing_setup.tcl]
set mode $::env(MODE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_cell {name master} {
    expr {[regexp {^hold\d*} $name] || [regexp {^(HB\d+xp\d+|DLY)} $master]}
}

# Reports one class: the worst hold slack over its paths, and the hold
# cells met on the worst path to each endpoint.
proc report_class {class paths} {
    global block dbu
    set worst ""
    set worst_pin -
    set endpoints 0
    set violations 0
    set cells [dict create]
    foreach path $paths {
        incr endpoints
        set slack [get_property $path slack]
        if {$slack < 0} { incr violations }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name [get_property $path endpoint]]
        }
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {![is_hold_cell $name $master]} continue
            set inst [$block findInst $name]
            set box [$inst getMaster]
            dict set cells $name [expr {double([$box getWidth]) * [$box getHeight] / $dbu / $dbu}]
        }
    }
    set area 0.0
    foreach value [dict values $cells] { set area [expr {$area + $value}] }
    if {$worst eq ""} { set worst none }
    puts [format "HOLD %s endpoints %d violations %d worst %s cells %d area %.3f at %s" \
        $class $endpoints $violations $worst [dict size $cells] $area $worst_pin]
}

# One line for each path, so that single stitches can be read beside
# another timer's report.
proc report_stitches {kind paths} {
    foreach path $paths {
        puts [format "STITCH %s %s from %s slack %.1f" $kind [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
}

set options {-path_delay min -group_path_count 1000000 -endpoint_path_count 1}

if {$mode eq "func"} {
    # CORE TO HALF
    set paths [concat \
        [find_timing_paths {*}$options -from [get_clocks clk_core] -to [get_clocks clk_half]] \
        [find_timing_paths {*}$options -from [get_clocks clk_half] -to [get_clocks clk_core]]]
    report_class core_to_half $paths

    # MACRO PINS
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[string match -nocase *clk* [get_property $pin lib_pin_name]]} continue
            lappend macro_pins $pin
        }
    }
    report_class macro_pins [find_timing_paths {*}$options -to $macro_pins]
} else {
    # SCAN STITCHES
    # A stitch ends at a scan flop's SI or at the D of a lockup latch. A
    # lockup latch (DLLx1, transparent while its clock is low) runs on the
    # launching domain's clock and closes on its rising edge, so the stitch
    # into it is a same-edge hold check. The stitch out of it launches on the
    # falling edge, half a period after the next domain's capturing edge.
    set stitch_pins [concat [get_pins -quiet */SI] [all_registers -level_sensitive -data_pins]]
    report_class scan_stitches [find_timing_paths {*}$options -to $stitch_pins]

    # WATCHED STITCHES
    # The chain heads take the scan_in budget, which counts from the mean
    # register arrival, and the lockup latches join two trees.
    report_stitches head [find_timing_paths {*}$options -from [get_ports scan_in*]]
    report_stitches latch_in [find_timing_paths {*}$options -to [all_registers -level_sensitive -data_pins]]
    report_stitches latch_out [find_timing_paths {*}$options -from [all_registers -level_sensitive -output_pins]]
}
