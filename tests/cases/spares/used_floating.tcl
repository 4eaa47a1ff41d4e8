# A used spare with B2 taken off its tie net and left open, as a change that
# forgets one input would leave it.
source tests/cases/spares/use_mux2.tcl
set pin [$spare findITerm B2]
$spare setDoNotTouch 0
$tie_low setDoNotTouch 0
$pin disconnect
$tie_low setDoNotTouch 1
$spare setDoNotTouch 1
