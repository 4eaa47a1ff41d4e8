lassign $argv source target
set input [open $source]
set text [read $input]
close $input

if {![regsub -line {^(\*\d+ )(\S+)$} $text {\1renamed_\2} text]} { error "rename_spef_net: no name map in $source" }

set output [open $target w]
puts -nonewline $output $text
close $output
