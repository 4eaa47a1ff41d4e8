source [file join [file dirname [info script]] handoff_open.tcl]
set block [ord::get_db_block]

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the chip
# routes nothing across it. Its supply pins are the M9 straps of its own mesh.
write_abstract_lef -bloat_occupied_layers $work/dmu.lef
drop_tool_stamp $work/dmu.lef $handoff/dmu.lef

# NETLISTS
# The timing netlist leaves out fill and taps, which have no function. The
# netlist for LVS keeps them, since they join the rails and wells.
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { dict set physical_only [$master getName] 1 }
}
puts "handoff: [dict size $physical_only] physical-only masters: [lsort [dict keys $physical_only]]"
write_verilog -remove_cells [dict keys $physical_only] $handoff/dmu.v
write_verilog -include_pwr_gnd $handoff/dmu_lvs.v
