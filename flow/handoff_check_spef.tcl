set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF)
set netlist $::env(NETLIST)

# NETLIST
foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design dmu

# Names are compared without their escapes, which SPEF and the timer place
# differently.
set nets {}
foreach net [get_nets *] { dict set nets [string map {\\ {}} [get_full_name $net]] 1 }

# SPEF NAMES
set faults 0
foreach corner {SS TT FF} {
    set file $handoff/dmu_$corner.spef
    set input [open $file]
    set text [read $input]
    close $input
    set names {}
    foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] { dict set names $index $name }
    set unknown {}
    set count 0
    foreach {- reference} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
        incr count
        set name [expr {[string index $reference 0] eq "*" ? [dict get $names [string range $reference 1 end]] : $reference}]
        set name [string map {\\ {}} $name]
        if {![dict exists $nets $name]} { lappend unknown $name }
    }
    unset text
    foreach name [lrange $unknown 0 9] { puts "spef $corner: net $name is not in $netlist" }
    puts "spef $corner: [expr {$count - [llength $unknown]}] of $count nets found in the netlist"
    if {!$count || [llength $unknown]} { incr faults }
}
if {$faults} {
    puts "SPEF FAIL: $faults of 3 files name nets that $netlist lacks"
    exit 1
}
puts "SPEF PASS: every net of the three files is a net of $netlist"
