set block [ord::get_db_block]
set flop [$block findInst {u_ring.aligned_q$_DFFE_PP_}]
if {$flop eq "NULL"} { error "clock case: no ring register u_ring.aligned_q" }
set clock_pin [$flop findITerm CLK]
set scan_net [[$block findBTerm scan_clk] getNet]
# The final layout holds its clock nets from change.
[$clock_pin getNet] setDoNotTouch 0
$scan_net setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $scan_net
