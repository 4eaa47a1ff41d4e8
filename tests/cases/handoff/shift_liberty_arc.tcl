lassign $argv source target
set input [open $source]
set text [read $input]
close $input

# Both delays of tx0_valid's first arc from clk_core, the early one, come
# 20 ps later.
set pin [string first "    pin(\"tx0_valid\") \{" $text]
set start [string first "timing_type : rising_edge;" $text $pin]
set end [string first "\n      \}\n" $text $start]
if {$pin < 0 || $start < 0 || $end < 0} { error "shift_liberty_arc: no rising_edge arc of tx0_valid in $source" }
set arc {}
set table ""
foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^\s*(\w+)\(} $line -> name] && $name ne "values"} { set table $name }
    if {$table in {cell_rise cell_fall} && [regexp {^\s*(values\()?"} $line]} {
        set line [join [lmap part [split $line ,] {
            expr {[regexp {^(\D*)([\d.]+)(\D*)$} $part -> before number after] ? "$before[format %.2f [expr {$number + 20.0}]]$after" : $part}
        }] ,]
    }
    lappend arc $line
}
set text "[string range $text 0 [expr {$start - 1}]][join $arc "\n"][string range $text [expr {$end + 1}] end]"

set output [open $target w]
puts -nonewline $output $text
close $output
