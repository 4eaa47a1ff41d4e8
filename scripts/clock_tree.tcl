source [file join [file dirname [info script]] timing_setup.tcl]
set mode $::env(MODE)

# Skew and insertion are read without the OCV derates, as the tree itself
# delivers them at the corner.
unset_timing_derate

proc worst_slew {pin} {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $slew} { set slew $value }
    }
    return $slew
}

proc is_sink {cell} {
    set master [get_property $cell ref_name]
    expr {![string match ICG* $master] && [regexp {^(SDFH|DFF|DLL|DHL|fake)} $master]}
}

proc arrival {pin} { get_property $pin arrival_max_rise }

# Registers that a walk back from an output pin or port meets first, through
# any cells that are not registers.
proc registers_behind {drivers} {
    global register_cells
    set found {}
    set seen [dict create]
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[dict exists $register_cells $name]} {
            lappend found [dict get $register_cells $name]
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set next [[$input getNet] getFirstOutput]
            if {$next ne "NULL"} { lappend drivers $next }
        }
    }
    return $found
}

set block [ord::get_db_block]
set register_cells [dict create]
foreach cell [all_registers -cells] { dict set register_cells [get_full_name $cell] $cell }

# ROOT MUXES
# A clock pin belongs to the root mux that its net traces back to through
# buffers, inverters and clock gates. The builder's copies of a mux
# (clone_N_u_reset_u_core_mux_u_mux) count with it, and the forwarded clock's
# own mux counts with clk_half.
proc tree_of_net {net} {
    global tree_of
    set name [$net getName]
    if {[info exists tree_of($name)]} { return $tree_of($name) }
    set tree ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inst_name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {u_reset[._]u_(\w+)_mux[._]u_mux$} $inst_name -> domain]} {
            set tree clk_$domain
        } elseif {[regexp {u_reset[._]u_half_out_mux$} $inst_name]} {
            set tree clk_half
        } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
            set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
            if {[$input getNet] ne "NULL"} { set tree [tree_of_net [$input getNet]] }
        }
    }
    set tree_of($name) $tree
    return $tree
}

proc tree_of_pin {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    tree_of_net [$iterm getNet]
}

# CLOCK GENERATORS
# The divider flop is the source of clk_half and is clocked early on purpose,
# a clk_half tree ahead of the clk_core registers. Its clock pin is a
# clock-path pin of clk_half, not a sink, so it stays out of clk_core's skew
# and its arrival is printed for information. It is found as the register
# behind a generated clock's source pin. Shift defines no generated clock, so
# there it is the register behind a root mux's functional input.
set generators {}
if {$mode eq "func"} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} continue
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            set iterm [expr {[string first / $name] >= 0 ? [$block findITerm $name] : "NULL"}]
            if {$iterm ne "NULL"} {
                set drivers [list $iterm]
            } else {
                set driver [[[$block findBTerm $name] getNet] getFirstOutput]
                set drivers [expr {$driver eq "NULL" ? {} : [list $driver]}]
            }
            foreach register [registers_behind $drivers] { lappend generators $register [get_name $clock] }
        }
    }
} else {
    foreach inst [$block getInsts] {
        if {![regexp {u_reset[._]u_(\w+)_mux[._]u_mux$} [$inst getName] -> domain]} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            foreach register [registers_behind [list $driver]] { lappend generators $register clk_$domain }
        }
    }
}
set generator_pins [dict create]
set generator_objects [dict create]
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_clock_pins [get_full_name $pin] 1 }
foreach {register clock} $generators {
    foreach pin [get_pins -of_objects $register] {
        set name [get_full_name $pin]
        if {![dict exists $register_clock_pins $name]} continue
        set clocks [expr {[dict exists $generator_pins $name] ? [dict get $generator_pins $name] : {}}]
        dict set generator_pins $name [lsort -unique [concat $clocks $clock]]
        dict set generator_objects $name $pin
    }
}

# SINKS PER DOMAIN
# In func a domain is a clock. clk_half arrivals already count from the
# clk_core port, through the divider, since the generated clock's source
# latency is propagated. In shift every sink is on scan_clk and a domain is
# the tree of one root mux. A memory's write clock has no clock-to-output
# arc, so it is no register pin, and every memory clock pin is added here.
set domains {clk_core clk_half clk_rx0 clk_rx1 clk_ring}
set sink_clock [expr {$mode eq "func" ? $domains : {scan_clk}}]
set candidates {}
foreach clock $sink_clock {
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[is_sink [get_cells -of_objects $pin]]} { lappend candidates $pin $clock }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![sta::is_clock $pin]} continue
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] in $sink_clock} { lappend candidates $pin [get_name $clock] }
        }
    }
}
set sinks [dict create]
set seen [dict create]
set untreed {}
foreach {pin clock} $candidates {
    set key "[get_full_name $pin] $clock"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    if {$mode eq "func"} {
        dict lappend sinks $clock $pin
        continue
    }
    set tree [tree_of_pin $pin]
    if {$tree eq ""} {
        lappend untreed $pin
    } else {
        dict lappend sinks $tree $pin
    }
}
foreach tree [dict keys $sinks] { if {$tree ni $domains} { lappend domains $tree } }

foreach {name clocks} $generator_pins {
    set value [arrival [dict get $generator_objects $name]]
    puts [format "GENERATOR %s %s %s pin %s arrival %s" $mode $corner [join $clocks ,] $name \
        [expr {$value eq "" ? "none" : [format %.1f $value]}]]
}

set overall_latest -1e30
set overall_earliest 1e30
set overall_sinks 0
foreach domain $domains {
    set latest -1e30
    set earliest 1e30
    set latest_pin ""
    set earliest_pin ""
    set count 0
    set sum 0.0
    set macros {}
    set pins [expr {[dict exists $sinks $domain] ? [dict get $sinks $domain] : {}}]
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $generator_pins $name]} continue
        set value [arrival $pin]
        if {$value eq ""} continue
        incr count
        set sum [expr {$sum + $value}]
        if {$value > $latest} { set latest $value; set latest_pin $name }
        if {$value < $earliest} { set earliest $value; set earliest_pin $name }
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend macros $name $value }
    }
    if {$count == 0} {
        puts "CLOCK $mode $corner $domain sinks 0"
        continue
    }
    set mean [expr {$sum / $count}]
    puts [format "CLOCK %s %s %s sinks %d insertion %.1f earliest %.1f mean %.1f latest_pin %s earliest_pin %s" \
        $mode $corner $domain $count $latest $earliest $mean $latest_pin $earliest_pin]
    foreach {name value} $macros {
        puts [format "MACRO %s %s %s pin %s arrival %.1f mean %.1f" $mode $corner $domain $name $value $mean]
    }
    incr overall_sinks $count
    if {$latest > $overall_latest} { set overall_latest $latest }
    if {$earliest < $overall_earliest} { set overall_earliest $earliest }
}

# Where every shift tree holds its skew, scan_clk as a whole still spreads
# by the offsets between trees, which the lockup latches cover.
if {$mode eq "shift"} {
    puts [format "SPREAD %s %s scan_clk sinks %d latest %.1f earliest %.1f" $mode $corner $overall_sinks \
        $overall_latest $overall_earliest]
    puts "UNTREED $mode $corner count [llength $untreed] pins [join [lrange [lmap pin $untreed { get_full_name $pin }] 0 4] ,]"
}

# CLOCK TREE SLEW
# The tree is walked from each source through every cell up to the clock
# pins of registers and memories. The divider flop ends clk_core's walk, and
# clk_half's starts at the pin that carries its generated clock. In shift the
# walk starts at scan_clk, and what lies behind a root mux counts with that
# mux's tree.
set sources {}
foreach clock [expr {$mode eq "shift" ? {scan_clk} : $domains}] {
    foreach source [get_property [get_clocks $clock] sources] { lappend sources $clock $source }
}
set slews [dict create]
foreach {clock source} $sources {
    set visited [dict create]
    set frontier {}
    foreach net [get_nets -of_objects $source] { lappend frontier $clock $net }
    while {[llength $frontier]} {
        set next {}
        foreach {tree net} $frontier {
            set net_name [get_full_name $net]
            if {[dict exists $visited $net_name]} continue
            dict set visited $net_name 1
            foreach pin [get_pins -of_objects $net] {
                if {[get_property $pin direction] ne "input"} continue
                lappend found($tree) $pin
                set cell [get_cells -of_objects $pin]
                if {[is_sink $cell]} continue
                set output_tree $tree
                if {$mode eq "shift" && [regexp {u_reset[._]u_(\w+)_mux[._]u_mux$} [get_full_name $cell] -> domain]} {
                    set output_tree clk_$domain
                }
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend found($output_tree) $output
                    foreach output_net [get_nets -quiet -of_objects $output] { lappend next $output_tree $output_net }
                }
            }
        }
        set frontier $next
    }
}
foreach tree [lsort [array names found]] {
    set worst 0.0
    set worst_pin ""
    foreach pin $found($tree) {
        set slew [worst_slew $pin]
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
    puts [format "SLEW %s %s %s pins %d worst %.1f at %s" $mode $corner $tree [llength $found($tree)] $worst $worst_pin]
}
