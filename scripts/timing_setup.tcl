# DATABASE
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
read_db $::env(STAGE_DB)

# LIBERTY OF THE CORNER
# The memories have a typical view only, and it serves every corner.
foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# CASE DAMAGE
if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} { source $::env(CASE_TCL) }

# PARASITICS
# SPEF_DIR holds one extraction per corner, named after it (SS.spef). A
# single SPEF serves a session of one corner.
source $platform/setRC.tcl
set spef ""
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    set spef [file join $::env(SPEF_DIR) $corner.spef]
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
}
if {$spef ne ""} {
    if {![file isfile $spef]} { error "no parasitics for corner $corner: $spef is missing" }
    read_spef $spef
    puts "parasitics: $spef for corner $corner"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement for corner $corner"
}

# CONSTRAINTS
# The port budgets count from the mean register arrival only once the
# session says that the tree is built. Without that they counted from the
# ideal clock edge, and every scan_in stitch read 250 ps short of hold.
set block [ord::get_db_block]
set ::clock_tree_built 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
        break
    }
}
puts "clock tree: [expr {$::clock_tree_built ? {built} : {not built}}]"
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
