# Spare AO22 spare_c02_mux2_0 put in front of input A of the nearest
# functional two-input gate, as a metal-only change would: A1 takes the
# gate's old net, A2 moves to the cluster's high tie so the cell passes A1,
# and B1 and B2 stay low. The database refuses to change cells and nets that
# are kept from repair, so the marks are lifted for the change and set again.
set block [ord::get_db_block]
set spare [$block findInst spare_c02_mux2_0]
set spare_x [[$spare getBBox] xCenter]
set spare_y [[$spare getBBox] yCenter]

# NEAREST GATE
set gate NULL
set best 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![regexp {^(NAND2|NOR2|AND2|OR2)x} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $spare_x) + abs([$box yCenter] - $spare_y)}]
    if {$gate eq "NULL" || $distance < $best} {
        set gate $inst
        set best $distance
    }
}
if {$gate eq "NULL"} { error "use_mux2: no two-input gate found" }
set gate_pin [$gate findITerm A]
set old_net [$gate_pin getNet]
set tie_low [$block findNet spare_c02_lo]
set tie_high [$block findNet spare_c02_hi]

# RECONNECTION
set marks {}
foreach object [list $spare $gate $old_net $tie_low $tie_high] {
    lappend marks $object [$object isDoNotTouch]
    $object setDoNotTouch 0
}
set new_net [odb::dbNet_create $block eco_case_mux_out]
$gate_pin disconnect
$gate_pin connect $new_net
[$spare findITerm Y] connect $new_net
[$spare findITerm A1] disconnect
[$spare findITerm A1] connect $old_net
[$spare findITerm A2] disconnect
[$spare findITerm A2] connect $tie_high
foreach {object mark} $marks { $object setDoNotTouch $mark }
set driver [[$old_net getFirstOutput] getInst]
puts "use_mux2: spare_c02_mux2_0 between [$driver getName] and [$gate getName]/A on [$old_net getName]"
