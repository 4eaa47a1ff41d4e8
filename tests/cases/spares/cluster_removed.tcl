# Cluster 21 taken out with its tie nets. The database refuses to remove
# cells and nets that are kept from repair, so the marks go first.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[string match spare_c21_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {![string match spare_c21_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    if {[string match spare_c21_* [$net getName]]} { odb::dbNet_destroy $net }
}
