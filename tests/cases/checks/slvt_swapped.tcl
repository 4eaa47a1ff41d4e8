set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}
