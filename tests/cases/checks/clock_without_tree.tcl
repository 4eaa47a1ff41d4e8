set block [ord::get_db_block]
set flop [$block findInst {u_ring.aligned_q$_DFFE_PP_}]
if {$flop eq "NULL"} { error "clock case: no ring register u_ring.aligned_q" }
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm scan_clk] getNet]
