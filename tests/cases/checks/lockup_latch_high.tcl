set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    if {![regsub {^DLL} [[$inst getMaster] getName] DHL twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "latch case: no $twin_name in the library" }
    $inst swapMaster $twin
    incr swapped
}
if {$swapped == 0} { error "latch case: no lockup latch found" }
puts "latch case: $swapped lockup latches made transparent while their clock is high"
