set block [ord::get_db_block]
set db [ord::get_db]
set flop [$block findInst {u_ring.aligned_q$_DFFE_PP_}]
if {$flop eq "NULL"} { error "clock detour: no ring register u_ring.aligned_q" }
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
set location [$flop getLocation]
# The final layout holds its clock nets from change.
$net setDoNotTouch 0
$clock_pin disconnect
for {set index 0} {$index < 12} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master "clock_detour_$index"]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_detour_net_$index"]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
