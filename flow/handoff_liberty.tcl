source [file join [file dirname [info script]] handoff_open.tcl]
set corner $::env(CORNER)

# ONE CORNER
# With several corners loaded, every view gets the slow corner's clock to
# output, so each corner is written in a session of its own.
read_corner_libraries $corner
read_sdc $work/dmu_func_no_driver.sdc
read_spef $handoff/dmu_$corner.spef
write_timing_model -library_name dmu_$corner -cell_name dmu $work/dmu_$corner.lib

# FORWARDED CLOCK
# The model writer gives no arc to an output that the clock tree drives, so
# clk_half_out would reach the chip without latency. The arc from clk_core is
# measured here over the slew at clk_core and the load at clk_half_out. The
# writer also leaves the derates out of its output arcs, while its checks on
# inputs keep them, so the arc is measured without derates as well and the
# chip's own derate falls on every output arc alike.
unset_timing_derate
set slews {0 10 20 40 80 160 320}
set loads {1 2 4 8 16 32 64}
set fall_edge [get_property [get_clocks clk_core] period]
set tables {}
foreach slew $slews {
    set_input_transition $slew [get_ports clk_core]
    foreach load $loads {
        set_load -pin_load $load [get_ports clk_half_out]
        foreach side {min max} {
            set rise [get_property [get_ports clk_half_out] arrival_${side}_rise]
            set fall [get_property [get_ports clk_half_out] arrival_${side}_fall]
            if {![string is double -strict $rise] || ![string is double -strict $fall]} {
                error "handoff: clk_half_out has no $side arrival at $slew ps and $load fF"
            }
            dict lappend tables $side,$slew,cell_rise [format %.2f $rise]
            dict lappend tables $side,$slew,cell_fall [format %.2f [expr {$fall - $fall_edge}]]
            dict lappend tables $side,$slew,rise_transition [format %.2f [get_property [get_ports clk_half_out] slew_${side}_rise]]
            dict lappend tables $side,$slew,fall_transition [format %.2f [get_property [get_ports clk_half_out] slew_${side}_fall]]
        }
    }
}
puts "handoff: clk_half_out at 0 ps and 4 fF rises [lindex [dict get $tables min,0,cell_rise] 2]:[lindex [dict get $tables max,0,cell_rise] 2] ps after clk_core"

# ARC
# As in the rest of the model, the early times stand in the group with an
# sdf_cond.
set arcs {}
foreach side {min max} {
    append arcs "      timing() \{\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n"
    if {$side eq "min"} { append arcs "        sdf_cond : \"1'b1\";\n" }
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
        set rows [lmap slew $slews { format {"%s"} [join [dict get $tables $side,$slew,$table] ,] }]
        append arcs "        $table\(forwarded_clock\) \{\n values([join $rows ",\\\n "]);\n        \}\n"
    }
    append arcs "      \}\n"
}
set template "  lu_table_template(forwarded_clock) \{\n    variable_1 : input_net_transition;\n"
append template "    variable_2 : total_output_net_capacitance;\n"
append template "    index_1(\"[join $slews ,]\");\n    index_2(\"[join $loads ,]\");\n  \}\n"

# The template goes ahead of the cell, the arc at the end of the pin.
set input [open $work/dmu_$corner.lib]
set text [read $input]
close $input
set cell [string first "  cell (\"dmu\")" $text]
set pin [string first "    pin(\"clk_half_out\") \{" $text]
if {$cell < 0 || $pin < 0} { error "handoff: no cell dmu or no pin clk_half_out in $work/dmu_$corner.lib" }
set depth 0
for {set at $pin} {$at < [string length $text]} {incr at} {
    set char [string index $text $at]
    if {$char eq "\{"} { incr depth }
    if {$char eq "\}" && [incr depth -1] == 0} break
}
set close [expr {[string last "\n" $text $at] + 1}]
set text "[string range $text 0 [expr {$cell - 1}]]$template[string range $text $cell [expr {$close - 1}]]$arcs[string range $text $close end]"
set output [open $work/dmu_$corner.arc.lib w]
puts -nonewline $output $text
close $output
drop_tool_stamp $work/dmu_$corner.arc.lib $handoff/dmu_$corner.lib

# The finished model must read back.
read_liberty $handoff/dmu_$corner.lib
