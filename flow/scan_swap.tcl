# SCAN FLOP SWAP
# The kit's scan flop SDFH has the pins of DFFHQN plus SE and SI, and the
# same inverted output, so every DFFHQN is replaced in place by the SDFH of
# its size and flavor. SE goes to scan_en now, and SI is left open until the
# chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavor]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} { $group addInst $scan_flop }
    foreach {pin net} $connections {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
if {$left} { error "scan swap: $left flops have no scan twin" }
puts "scan swap: $swapped flops replaced by SDFH"
global_connect
