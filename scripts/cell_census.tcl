read_db $::env(STAGE_DB)
if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} { source $::env(CASE_TCL) }

# One line for every instance: name, master, area in um2 and kind. Kinds are
# macro, tap, fill, spare and cell, so that the checks count standard cells
# alone, the spare cells among them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set census [open $::env(CENSUS) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set kind tap
    } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
    } elseif {[regexp {^spare_c\d+_[a-z0-9]+_\d+$} [$inst getName]]} {
        set kind spare
    } else {
        set kind cell
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $census [format "%s %s %.5f %s" [$inst getName] $name $area $kind]
}
close $census
puts "census: [llength [$block getInsts]] instances written to $::env(CENSUS)"
