lassign $argv source target
set input [open $source]
set text [read $input]
close $input

set start [string first "  PIN lp_req_valid\n" $text]
set end [string first "  END lp_req_valid\n" $text]
if {$start < 0 || $end < 0} { error "damage_lef: no PIN lp_req_valid in $source" }
set text [string replace $text $start [expr {$end + [string length "  END lp_req_valid\n"] - 1}]]

if {![regexp {SIZE (\S+) BY (\S+) ;} $text line width height]} { error "damage_lef: no SIZE line in $source" }
set text [string map [list $line "SIZE $width BY [format %.3f [expr {$height - 1.0}]] ;"] $text]

set output [open $target w]
puts -nonewline $output $text
close $output
