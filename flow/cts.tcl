source [file join [file dirname [info script]] open_corners.tcl]
source $flow_dir/clocks.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT CELLS
# The clk_core root mux, the divider and the clk_half mux move to the middle
# of the strip, just above the reorder buffer, so that the clk_core tree
# spreads evenly both ways and the divider sits at its root.
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set rob_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set rob_top [expr {max($rob_top, [[$inst getBBox] yMax])}]
}
set row_height [expr {round(0.270 * $dbu)}]
set root_y [expr {(($rob_top + round($macro_halo * $dbu)) / $row_height + 1) * $row_height}]
set root_cells {
    u_reset.u_core_mux.u_mux
    u_reset.u_divider.phase_q$_DFF_P_
    u_reset.u_divider.u_clk_div_buf
    u_reset.u_half_mux.u_mux
}
set x $center_x
foreach name $root_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "cts: no root cell $name" }
    $inst setLocation $x $root_y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
}

# Each receive clock's reset synchroniser moves beside its clock pin on the
# south edge, with the clock's root mux. The placer kept the synchronisers
# with the rest of the reset logic near the reset pins on the west edge, and
# the tree builder then took clk_rx1's root mux 150 um from its domain to
# reach them, so the receive memories' write gates hung on a long root net
# came 78 ps after the domain's registers. The synchronised reset has a
# whole clk_rx period, and the raw reset its 1 ns bound, to cross the strip.
foreach link {0 1} {
    set pin [$block findBTerm clk_rx$link]
    if {$pin eq "NULL"} { error "cts: no clk_rx$link pin" }
    set x [[$pin getBBox] xMin]
    foreach name [list u_reset.u_rx${link}_mux.u_mux \
            "u_reset.g_link\\\[$link\\\].u_rx_sync.u_sync.q_meta\$_DFF_P_" \
            "u_reset.g_link\\\[$link\\\].u_rx_sync.u_sync.q\$_DFF_P_"] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "cts: no receive root cell $name" }
        $inst setLocation $x [expr {[$core yMin] + 2 * $row_height}]
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}

# DIVIDER PATH
# Placement repair left a buffer and three small inverters between the
# divider's QN and the clk_half buffer, 115 ps at SS, and the weak divider
# flop and buffer added 60 ps more, so clk_half missed its insertion limit.
# The flop and buffer become strong SLVT cells and one inverter of our own
# takes QN to the buffer. The old chain keeps only the phase output's data
# loads.
set divider [$block findInst u_reset.u_divider.phase_q\$_DFF_P_]
set divider_buffer [$block findInst u_reset.u_divider.u_clk_div_buf]
$divider swapMaster [[ord::get_db] findMaster $divider_flop]
$divider_buffer swapMaster [[ord::get_db] findMaster $divider_clock_buffer]
set inversions 0
set chain {}
set pin [$divider_buffer findITerm A]
while {1} {
    set driver [[[$pin getNet] getFirstOutput] getInst]
    if {$driver eq $divider} break
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} { error "cts: $master [$driver getName] between the divider and its buffer" }
    if {[string match INV* $master]} { incr inversions }
    lappend chain $driver
    set pin [$driver findITerm A]
}
if {[[[[$pin getNet] getFirstOutput] getMTerm] getName] ne "QN" || $inversions % 2 != 1} {
    error "cts: the clk_half buffer does not see QN through an odd number of inverters"
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $divider_clock_inverter] u_reset.divider_clock_inv]
set inverter_net [odb::dbNet_create $block u_reset.divider_clock_n]
[$inverter findITerm A] connect [[$divider findITerm QN] getNet]
[$inverter findITerm Y] connect $inverter_net
set buffer_input [$divider_buffer findITerm A]
$buffer_input disconnect
$buffer_input connect $inverter_net

# Cells of the old chain that now drive nothing come out.
foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "cts: divider path rebuilt with $divider_clock_inverter, $inversions inversions before"
foreach inst [list $inverter $divider_buffer] {
    $inst setLocation $x $root_y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
}
global_connect
detailed_placement

# CLOCK GATES
# Synthesis gives every gate the weakest RVT cell, 36 ps from clock to gated
# clock at SS into the buffers below it, and the tree builder delays every
# free branch to match the gated ones. A strong SLVT gate takes half that.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster $register_clock_gate]
    incr gates
}
detailed_placement
puts "cts: $gates clock gates made $register_clock_gate"

# MEMORY CLOCK GATES
# Each memory clock pin has a clock gate of its own. The gates leave the tree
# while it is built, so that the builder does not put them and the memories
# on an early tree of their own. They hang on the register tree afterwards.
set memory_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]] || [llength [[$iterm getNet] getITerms]] != 2} {
            error "cts: [$inst getName] [[$iterm getMTerm] getName] is not driven by a clock gate alone"
        }
        set gate_clock [$gate findITerm CLK]
        lappend memory_gates [list $gate $iterm [[$gate_clock getNet] getName]]
        $gate_clock disconnect
    }
}
puts "cts: [llength $memory_gates] memory clock gates taken off"

# TREE
# Estimates take M5 for clock wires, which the tree is routed on, in place of
# the platform's far more resistive average.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_size $cts_cluster_size {*}$cts_options

# MEMORY GATES ON THE REGISTER TREE
# Each gate is fed from the net that feeds the leaf of the memory's nearest
# register and is placed at the memory's pin edge, so that it takes the place
# of a leaf buffer and the memory is clocked with its flops. Hung straight on
# that leaf, a memory came 40 ps after its flops at the fast corner through
# the long leaf wire, and hold into its pins failed after routing. The gate
# is a strong one, since the nearest row can lie 17 um from the pin.
foreach item $memory_gates {
    lassign $item gate iterm root_name
    set root [$block findNet $root_name]
    set memory [$iterm getInst]
    lassign [iterm_xy $iterm] x y
    set best ""
    set best_distance 0
    foreach net [clock_tree_nets $root] {
        foreach pin [register_clock_pins $net] {
            lassign [iterm_xy $pin] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    # Where that net comes straight from a root mux, whose long and weakly
    # driven wire gave 90 ps of slew, the gate takes the leaf net itself.
    if {$best eq ""} { set best $root }
    set feed $best
    set leaf [[$best getFirstOutput] getInst]
    if {[string match BUF* [[$leaf getMaster] getName]]} {
        set above [[$leaf findITerm A] getNet]
        if {[string match BUF* [[[[$above getFirstOutput] getInst] getMaster] getName]]} { set feed $above }
    }
    $gate swapMaster [[ord::get_db] findMaster $memory_clock_gate]
    [$gate findITerm CLK] connect $feed
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    set box [$memory getBBox]
    set margin [expr {round(($macro_halo + 0.5) * $dbu)}]
    set gx [expr {[$memory getOrient] eq "MY" ? [$box xMax] + $margin : [$box xMin] - $margin - [[$gate getMaster] getWidth]}]
    $gate setLocation $gx $y
    $gate setPlacementStatus PLACED
    puts [format "cts: %s %s gated by %s from %s, its nearest register %.1f um away" [$memory getName] \
        [[$iterm getMTerm] getName] [$gate getName] [$feed getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

set ::clock_tree_built 1
estimate_parasitics -placement

# MEMORY GATE BALANCE
# A gate is slower than the leaf buffer that it stands in for, and the
# nearest register's leaf can lie at any level of the tree, so hung as above
# the memories came from 150 ps early to 60 ps late. Each memory clock pin
# is balanced to the registers that talk to it, those that drive the inputs
# it times and those that take its outputs, and not to the whole domain,
# since only those paths see its skew. In each of three rounds, a memory
# whose clock pin is more than 5 ps off the mean arrival of those registers
# at the slow corner moves its gate to the tree net whose arrival is that
# much earlier or later than its present feed's. Each um from the net's
# driver to the memory counts as memory_gate_wire ps of error, and no feed
# comes from further than memory_gate_reach, so that the gates stay on short
# feeds in the crowded pin channels. Feeds from up to 60 um away left 500
# shorts beside the reorder buffer after detailed routing.
proc driver_arrival {net clock} {
    set driver [$net getFirstOutput]
    clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $clock slow
}

# Register clock pins that talk to a memory clock pin. A single-port memory
# times all its pins from clk, a two-port one its w* pins from wclk and its
# r* pins from rclk.
proc memory_partners {iterm} {
    set clock_pin [[$iterm getMTerm] getName]
    set side [expr {$clock_pin eq "clk" ? "" : [string index $clock_pin 0]}]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
        set name [get_property $pin lib_pin_name]
        if {[string match *clk $name] || ![string match $side* $name]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set cells {}
    if {[llength $inputs]} { lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells] }
    if {[llength $outputs]} { lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells] }
    set pins {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || ![string match SDFH* [get_property $cell ref_name]]} continue
        lappend pins $name/CLK
    }
    lsort -unique $pins
}

set arrivals {}
foreach clock {clk_core clk_rx0 clk_rx1} {
    dict for {pin time} [dict get [::clock_arrival::sinks $clock] slow] {
        dict set arrivals $clock [get_full_name $pin] $time
    }
}
set targets {}
foreach item $memory_gates {
    lassign $item gate iterm
    set clock clk_core
    if {[[$iterm getMTerm] getName] eq "wclk" && [regexp {g_link\\\[(\d)} [$gate getName] -> link]} {
        set clock clk_rx$link
    }
    set times {}
    foreach pin [memory_partners $iterm] {
        if {[dict exists $arrivals $clock $pin]} { lappend times [dict get $arrivals $clock $pin] }
    }
    if {![llength $times]} { error "cts: no $clock register talks to [[$iterm getInst] getName] [[$iterm getMTerm] getName]" }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set targets $gate [list $clock $target]
    puts [format "cts: %s balanced to %d registers at %.1f ps" [$gate getName] [llength $times] $target]
}

set kept [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set moved 0
    foreach item $memory_gates {
        lassign $item gate iterm root_name
        lassign [dict get $targets $gate] clock target
        set memory_pin [get_full_name [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
            -filter "name == [[$iterm getMTerm] getName]"]]
        set error [expr {[clock_arrival $memory_pin $clock slow] - $target}]
        set gate_clock [$gate findITerm CLK]
        set feed [$gate_clock getNet]
        if {![dict exists $kept $gate] || abs($error) < [lindex [dict get $kept $gate] 0]} {
            dict set kept $gate [list [expr {abs($error)}] $feed]
        }
        # The last round only measures, and a gate goes back to the best
        # feed that it had.
        if {$round == 4} {
            set best [lindex [dict get $kept $gate] 1]
            if {$best ne $feed} {
                $gate_clock disconnect
                $gate_clock connect $best
                incr moved
            }
            puts [format "cts: %s %.1f ps off its registers at best, fed from %s" [$gate getName] \
                [lindex [dict get $kept $gate] 0] [$best getName]]
            continue
        }
        if {abs($error) <= 5.0} continue
        set wanted [expr {[driver_arrival $feed $clock] - $error}]
        lassign [iterm_xy $iterm] x y
        set best ""
        foreach net [clock_tree_nets [$block findNet $root_name]] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            lassign [iterm_xy $driver] dx dy
            set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
            if {$distance > $memory_gate_reach && $net ne $feed} continue
            set score [expr {abs([driver_arrival $net $clock] - $wanted) + $memory_gate_wire * $distance}]
            if {$best eq "" || $score < $best_score} {
                set best $net
                set best_score $score
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "cts: round $round, [$gate getName] has no other feed"
            continue
        }
        if {$best ne $feed} {
            $gate_clock disconnect
            $gate_clock connect $best
            incr moved
        }
        puts [format "cts: round %d, %s %.1f ps off its registers, fed from %s %.1f um away" $round [$gate getName] $error \
            [$best getName] $best_distance]
    }
    estimate_parasitics -placement
}

# DIVIDER
# The divider flop leaves its leaf and moves up the clk_core tree by the
# latency of the clk_half tree below it, so that the clk_half registers are
# clocked with the clk_core registers and not a whole tree later.
set divider [$block findInst u_reset.u_divider.phase_q\$_DFF_P_]
set divider_clock [$divider findITerm CLK]
set divider_pin [get_full_name [get_pins -of_objects [get_cells [$divider getName]] -filter "name == CLK"]]
set core_root [[[$block findInst u_reset.u_core_mux.u_mux] findITerm Y] getNet]
set latencies [report_latencies {clk_core clk_half}]
set core_mean [lindex [dict get $latencies clk_core slow] 2]
set half_mean [lindex [dict get $latencies clk_half slow] 2]
set wanted [expr {$core_mean - ($half_mean - [clock_arrival $divider_pin clk_core slow])}]
set best $core_root
set best_arrival [clock_arrival [get_full_name [get_pins u_reset.u_core_mux.u_mux/Y]] clk_core slow]
foreach net [clock_tree_nets $core_root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] clk_core slow]
    if {$arrival <= $wanted && $arrival > $best_arrival} {
        set best $net
        set best_arrival $arrival
    }
}
$divider_clock disconnect
$divider_clock connect $best
puts [format "cts: divider clocked from %s at %.1f ps, wanted %.1f ps" [$best getName] $best_arrival $wanted]

# The tree builder moves the clk_core root mux away from the divider (70 um
# in the first rebuilds), and the long wire from that weak AO22x2 gave the
# divider's clock pin 64 ps of slew at TT. The divider and its buffer go back
# beside the mux.
set root_driver [[$best getFirstOutput] getInst]
set box [$root_driver getBBox]
set x [$box xMax]
foreach name {u_reset.u_divider.phase_q$_DFF_P_ u_reset.divider_clock_inv u_reset.u_divider.u_clk_div_buf} {
    set inst [$block findInst $name]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
}

# The root muxes' select inverters are INVx1 and stay where placement left
# them, up to 80 um from a moved mux, which took the ring mux's select pin
# just over the slew limit. Each goes beside its mux.
foreach inverter [$block getInsts] {
    if {![regexp {^(u_reset\.u_\w+_mux)\.u_select_inv$} [$inverter getName] -> prefix]} continue
    set box [[$block findInst $prefix.u_mux] getBBox]
    $inverter setLocation [expr {[$box xMin] - [[$inverter getMaster] getWidth]}] [$box yMin]
    $inverter setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: divider clock pin at %.1f ps" [clock_arrival $divider_pin clk_core slow]]

# DIVIDER OUTPUT
# The nets from the divider flop to the clk_half buffer are the clock's
# source path, and the tree builder buffered them together with the phase
# output's data loads. Those loads are moved behind a buffer of their own on
# each net, and the path is kept from every later repair, so that a hold fix
# for the phase output, in either mode, can never delay clk_half. The tree
# builder's buffers on the path are kept too. Timing sees them as data, and
# setup repair after global routing made the first one a BUFx2, which put
# 70 ps on clk_half and took it past its insertion limit.
set path_nets {}
set pin [[$block findInst u_reset.u_divider.u_clk_div_buf] findITerm A]
while {1} {
    set net [$pin getNet]
    lappend path_nets $net
    set driver [[$net getFirstOutput] getInst]
    if {$driver eq $divider} break
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { error "cts: [$driver getName] on the divider's path" }
    set pin [$driver findITerm A]
}
set index 0
foreach net $path_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set on_path [expr {[$inst getName] eq "u_reset.u_divider.u_clk_div_buf"}]
        foreach other $path_nets {
            if {[[$other getFirstOutput] getInst] eq $inst} { set on_path 1 }
        }
        if {!$on_path} { lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
    if {[llength $loads]} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
            -buffer_name divider_data_$index -net_name divider_data_$index
        puts "cts: [llength $loads] data loads of [$net getName] moved behind divider_data_$index"
        incr index
    }
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
}
set_dont_touch [get_cells u_reset.u_divider.u_clk_div_buf]
estimate_parasitics -placement

# FORWARDED CLOCK
# clk_half_out leaves through a copy of the clk_half root mux of its own,
# fed from the divider's buffer and placed beside the port's buffer, so that
# it keeps the function of the mux in both modes and reaches the port just
# ahead of the clk_half registers, inside the window of the constraints.
set half_mux [$block findInst u_reset.u_half_mux.u_mux]
set divider_net [[[$block findInst u_reset.u_divider.u_clk_div_buf] findITerm Y] getNet]
set forward_buffer [$block findInst u_reset.u_half_out_buf]
$forward_buffer swapMaster [[ord::get_db] findMaster $forward_clock_buffer]
set forward_mux [odb::dbInst_create $block [$half_mux getMaster] u_reset.u_half_out_mux]
foreach pin {A2 B1 B2} {
    [$forward_mux findITerm $pin] connect [[$half_mux findITerm $pin] getNet]
}
[$forward_mux findITerm A1] connect $divider_net
set forward_net [odb::dbNet_create $block u_reset.half_out_mux_y]
$forward_net setSigType CLOCK
[$forward_mux findITerm Y] connect $forward_net
set forward [$forward_buffer findITerm A]
$forward disconnect
$forward connect $forward_net
$forward_mux setLocation [expr {[[$forward_buffer getBBox] xMin] - [[$forward_mux getMaster] getWidth]}] \
    [[$forward_buffer getBBox] yMin]
$forward_mux setPlacementStatus PLACED

# The port buffer that placement put behind u_half_out_buf comes out, since
# that buffer already drives the port and the window has no 15 ps to spare.
set port [$block findBTerm clk_half_out]
set port_net [$port getNet]
set port_driver [[$port_net getFirstOutput] getInst]
if {$port_driver ne $forward_buffer} {
    set upstream [[$port_driver findITerm A] getNet]
    if {[[$upstream getFirstOutput] getInst] ne $forward_buffer} { error "cts: clk_half_out is not driven from u_half_out_buf" }
    $port disconnect
    odb::dbInst_destroy $port_driver
    odb::dbNet_destroy $port_net
    $port connect $upstream
}
global_connect
detailed_placement
estimate_parasitics -placement
set half_mean [lindex [dict get [report_latencies clk_half] clk_half slow] 2]
set port_arrival [clock_arrival u_reset.u_half_out_buf/Y clk_half slow]
puts [format "cts: clk_half_out buffer at %.1f ps, clk_half registers' mean %.1f ps" $port_arrival $half_mean]

# The shift constraints give the port a hold check, and a hold fix there
# would delay the forwarded clock in func, so the buffers and wires from the
# tree to the port stay as they are.
set net [[$block findBTerm clk_half_out] getNet]
while {1} {
    set_dont_touch [get_nets [$net getName]]
    set driver [[$net getFirstOutput] getInst]
    set_dont_touch [get_cells [$driver getName]]
    set net [[$driver findITerm A] getNet]
    if {[$driver getName] eq "u_reset.u_half_out_buf"} break
}
set_dont_touch [get_nets [$net getName]]

estimate_parasitics -placement
report_latencies {clk_core clk_half clk_rx0 clk_rx1 clk_ring}
report_clock_latency
write_db $out/4_1_tree.odb
