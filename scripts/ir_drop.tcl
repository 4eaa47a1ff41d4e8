# Static drop of the final layout at the workload's power per instance, with
# each memory's adder from the limits, fed at the M9 straps that are the
# block's supply pins.
source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(STAGE_DB)
set_thread_count 4
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : 1.0}]

# ADDERS
set adders [dict create]
set limits [open $::env(LIMITS)]
while {[gets $limits line] >= 0} {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master mw]} { dict set adders $master [expr {$mw / 1000.0}] }
}
close $limits
if {![dict size $adders]} { error "ir drop: no macro_mw in $::env(LIMITS)" }

# POWER PER INSTANCE
set block [ord::get_db_block]
set table [open $::env(INSTANCE_POWER)]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} { error "ir drop: unknown header in $::env(INSTANCE_POWER)" }
set powered 0
set total 0.0
set memories 0
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage power
    if {![string is double -strict $power]} { error "ir drop: unparsed line: $line" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ir drop: $name is not in the layout" }
    if {[dict exists $adders $cell]} {
        set power [expr {$power + [dict get $adders $cell]}]
        incr memories
    }
    if {$power <= 0} continue
    set power [expr {$power * $scale}]
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
    incr powered
}
close $table
if {$memories != 12} { error "ir drop: $memories memories given an adder, expected 12" }
puts [format "ir drop: %d instances, %.2f mW in all, %d memories with their adder, power scaled by %s" $powered [expr {$total * 1000}] $memories $scale]

# DROP
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(OUT)/$net.csv
}
