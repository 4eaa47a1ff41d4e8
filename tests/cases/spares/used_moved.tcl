# A used spare moved by one site, which a metal-only change can't do.
source tests/cases/spares/use_mux2.tcl
set location [$spare getLocation]
$spare setDoNotTouch 0
$spare setLocation [expr {[lindex $location 0] + [[lindex [$block getRows] 0] getSpacing]}] [lindex $location 1]
$spare setDoNotTouch 1
