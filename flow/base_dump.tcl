source [file join [file dirname [info script]] load.tcl]

# Release 4.0's layout holds the 128x64 OST memory of its own release.
read_lef $platform/lef/fakeram7_128x64.lef
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Either the routed layout or a synthesized netlist, written in one form so
# that the release check can count its cells.
if {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design dmu
} else {
    read_db $::env(LAYOUT_DB)
}
set block [ord::get_db_block]
set out [open $::env(DUMP) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out "I\t[$inst getName]\t[$master getName]\t[expr {[$master isBlock] ? "macro" : "cell"}]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set mterm [$iterm getMTerm]
        puts $out "P\t[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]\t[$net getName]"
    }
}
foreach bterm [$block getBTerms] {
    puts $out "T\t[$bterm getName]\t[$bterm getIoType]\t[[$bterm getNet] getName]"
}
close $out
