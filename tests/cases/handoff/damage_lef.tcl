lassign $argv source target
set input [open $source]
set text [read $input]
close $input

set start [string first "  PIN lp_req_valid\n" $text]
set end [string first "  END lp_req_valid\n" $text]
if {$start < 0 || $end < 0} { error "damage_lef: no PIN lp_req_valid in $source" }
set text [string replace $text $start [expr {$end + [string length "  END lp_req_valid\n"] - 1}]]

if {![regsub {SIZE (\S+) BY 97\.2 ;} $text {SIZE \1 BY 96.2 ;} text]} { error "damage_lef: no SIZE line of height 97.2 in $source" }

set output [open $target w]
puts -nonewline $output $text
close $output
