source [file join [file dirname [info script]] handoff_open.tcl]
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
set corner $::env(CORNER)

# ONE CORNER
# With several corners loaded, every view gets the slow corner's clock to
# output, so each corner is written in a session of its own.
read_corner_libraries $corner
read_sdc $work/dmu_func_no_driver.sdc
read_spef $handoff/dmu_$corner.spef
write_timing_model -library_name dmu_$corner -cell_name dmu $work/dmu_${corner}_together.lib

# GATE INPUTS SWITCHING TOGETHER
# The layout tool takes two inputs of a gate that switch at once to hasten
# its early edges. In its timing of the layout only inputs that carry one
# signal count as switching at once, but the model writer counts any two
# inputs in the cone of the port that it models. At lp_rsp_ready, which
# reaches the AO32 gates before u_rsp_port.read_q both directly and through a
# NOR2, the model's hold check read 5.5 ps above the layout at SS.
# A second model is written with the inputs timed apart. Where the writer's
# difference between the two models departs from the layout's own, measured
# at one point of the table, the check is taken from the second model with
# the layout's difference added.
set tolerance 0.5                        ;# ps, a tenth of the Liberty check's
set reference_slew 20                    ;# ps, near the slew at the ports

proc constraint_tables {text} {
    set pins {}
    foreach {whole name} [regexp -all -indices -inline {\n *pin\("([^"]+)"\) \{} $text] {
        lappend pins [list [lindex $whole 0] [string range $text {*}$name]]
    }
    set tables {}
    set pin 0
    foreach {whole edge template values} [regexp -all -indices -inline {(rise|fall)_constraint\((\w+)\) \{\s*values\(([^)]*)\);} $text] {
        set at [lindex $whole 0]
        while {$pin + 1 < [llength $pins] && [lindex $pins [expr {$pin + 1}] 0] < $at} { incr pin }
        set header [string range $text [string last "timing() \{" $text $at] $at]
        set related ""
        regexp {related_pin : "([^"]+)"} $header -> related
        regexp {timing_type : (\w+)} $header -> check
        set rows [lmap {- row} [regexp -all -inline {"([^"]*)"} [string range $text {*}$values]] { split $row , }]
        lappend tables [list [lindex $pins $pin 1] $check $related [string range $text {*}$edge] \
            [string range $text {*}$template] $values $rows]
    }
    return $tables
}

proc nearest {indices value} {
    set distances [lmap index $indices { expr {abs($index - $value)} }]
    lsearch -exact $distances [tcl::mathfunc::min {*}$distances]
}

proc port_slack {port edge delay} {
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "handoff: no $delay path from a $edge edge at $port" }
    get_property [lindex $ends 0] slack
}

set input [open $work/dmu_${corner}_together.lib]
set text [read $input]
close $input
if {![info exists gate_inputs_apart]} {
    puts "handoff: the layout tool's hooks give no setting for gate inputs timed apart, so the model keeps the writer's checks"
} else {
    eval $gate_inputs_apart
    write_timing_model -library_name dmu_$corner -cell_name dmu $work/dmu_${corner}_apart.lib
    eval $gate_inputs_together
    set input [open $work/dmu_${corner}_apart.lib]
    set apart_text [read $input]
    close $input

    # Tables of both models
    set templates {}
    foreach {- name first second index_1 index_2} [regexp -all -inline \
            {lu_table_template\((\w+)\) \{\s*variable_1 : (\w+);\s*variable_2 : (\w+);\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);} $text] {
        dict set templates $name [list $first $second [split $index_1 ,] [split $index_2 ,]]
    }
    set together [constraint_tables $text]
    set apart [constraint_tables $apart_text]
    if {[llength $together] != [llength $apart]} { error "handoff: the models with inputs together and apart differ in their checks" }

    # Checks that differ between the models
    set differing {}
    set position -1
    foreach table $together other $apart {
        incr position
        lassign $table pin check related edge template
        if {[lrange $table 0 4] ne [lrange $other 0 4]} { error "handoff: the models with inputs together and apart differ in form at $pin" }
        if {$check ni {setup_rising hold_rising}} continue
        if {![dict exists $templates $template]} { error "handoff: $pin $check uses template $template, which is not a table of two slews" }
        lassign [dict get $templates $template] first second index_1 index_2
        if {$first ne "related_pin_transition" || $second ne "constrained_pin_transition"} { error "handoff: $pin $check has the axes $first and $second" }
        set row [nearest $index_1 $reference_slew]
        set column [nearest $index_2 $reference_slew]
        set writer [expr {[lindex $table 6 $row $column] - [lindex $other 6 $row $column]}]
        if {abs($writer) <= $tolerance} continue
        set point [list $related [lindex $index_1 $row] [lindex $index_2 $column]]
        dict lappend differing $point [list $position $pin $check $edge $writer]
    }

    # The layout's own difference, in slack at the same slews
    set replaced {}
    dict for {point entries} $differing {
        lassign $point related clock_slew data_slew
        set ports [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
        set_input_transition $clock_slew [get_ports $related]
        set_input_transition $data_slew [get_ports $ports]
        set slacks {}
        foreach setting [list $gate_inputs_together $gate_inputs_apart] {
            eval $setting
            foreach entry $entries {
                lassign $entry - pin check edge
                dict lappend slacks $pin,$check,$edge [port_slack $pin $edge [expr {$check eq "hold_rising" ? "min" : "max"}]]
            }
        }
        eval $gate_inputs_together
        set_input_transition 0 [get_ports [concat $related $ports]]
        foreach entry $entries {
            lassign $entry position pin check edge writer
            lassign [dict get $slacks $pin,$check,$edge] with_together with_apart
            set layout [expr {$with_apart - $with_together}]
            set kind [lindex [split $check _] 0]
            if {abs($writer - $layout) <= $tolerance} continue
            puts [format "handoff: %s %s %s from the model with inputs apart, %.2f ps between the models and %.2f ps in the layout" $pin $kind $edge $writer $layout]
            set rows [lmap row [lindex $apart $position 6] { format {"%s"} [join [lmap value $row { format %.2f [expr {$value + $layout}] }] ,] }]
            lappend replaced [list [lindex $together $position 5] [join $rows ",\\\n "]]
        }
    }
    # Back to front, so that the places ahead stay put
    foreach replacement [lsort -integer -decreasing -index {0 0} $replaced] {
        lassign $replacement place values
        set text [string replace $text {*}$place $values]
    }
    puts "handoff: [llength $replaced] checks taken from the model with inputs apart"
}
set output [open $work/dmu_$corner.lib w]
puts -nonewline $output $text
close $output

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
