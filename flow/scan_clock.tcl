source [file join [file dirname [info script]] open_corners.tcl]
source $flow_dir/clocks.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# This stage runs with the shift constraints. In shift every domain takes
# scan_clk at its root mux, but the trees behind the muxes differ by up to
# 300 ps, so scan_clk reached the receive and ring registers long before the
# clk_core ones and hold failed between them. A chain of buffers on the
# scan_clk input of each early mux brings every domain to the latest one.
# Functional mode never selects that input, so its timing is unchanged.
set_wire_rc -clock -layer M5

# SCAN CLOCK SOURCE
# Placement saw scan_clk as a plain input in func and buffered it with
# small cells, 330 ps at SS from the pin to the root muxes. Those cells come
# out, and one strong buffer beside the pin drives every root mux's scan
# input.
set port_net [[$block findBTerm scan_clk] getNet]
set mux_pins {}
set old_cells {}
set frontier [list [list $port_net 0]]
while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net inversions
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend old_cells $inst
            lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inversions + [string match INV* $master]}]]
        } elseif {[string match AO22* $master] && [[$iterm getMTerm] getName] eq "B1" && $inversions % 2 == 0} {
            lappend mux_pins $iterm
        } else {
            error "scan clock: scan_clk reaches [$inst getName]/[[$iterm getMTerm] getName] ($master, $inversions inversions)"
        }
    }
}
foreach iterm $mux_pins { $iterm disconnect }
foreach inst $old_cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
set source_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_clock_source_buffer] scan_clock_source]
set source_net [odb::dbNet_create $block scan_clock_source_net]
$source_net setSigType CLOCK
[$source_buffer findITerm A] connect $port_net
[$source_buffer findITerm Y] connect $source_net
foreach iterm $mux_pins { $iterm connect $source_net }
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set row_height [expr {round(0.270 * [$block getDbUnitsPerMicron])}]
$source_buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + $row_height}]
$source_buffer setPlacementStatus PLACED
global_connect
detailed_placement
puts "scan clock: [llength $old_cells] cells between scan_clk and [llength $mux_pins] root mux inputs replaced by $scan_clock_source_buffer"
estimate_parasitics -placement

# DOMAINS
# A register belongs to the root mux that its clock pin traces back to. The
# builder's copies of a mux count with the mux they came from.
proc root_mux {net} {
    global mux_of_net
    set name [$net getName]
    if {[info exists mux_of_net($name)]} { return $mux_of_net($name) }
    set driver [$net getFirstOutput]
    set found ""
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match AO22* $master]} {
            set found [$inst getName]
        } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
            set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
            if {[$input getNet] ne "NULL"} { set found [root_mux [$input getNet]] }
        }
    }
    set mux_of_net($name) $found
    return $found
}

set domain_pins {}
set domain_muxes {}
foreach pin [all_registers -clock scan_clk -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set mux [root_mux [$iterm getNet]]
    if {![regexp {u_reset[._]u_(\w+)_mux[._]u_mux$} $mux -> domain]} continue
    dict lappend domain_pins $domain [get_full_name $pin]
    if {![dict exists $domain_muxes $domain] || $mux ni [dict get $domain_muxes $domain]} {
        dict lappend domain_muxes $domain $mux
    }
}

# Mean scan_clk latency of a sample of each domain's registers at a corner.
proc domain_mean {pins corner} {
    set step [expr {max(1, [llength $pins] / 200)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set sum [expr {$sum + [clock_arrival [lindex $pins $index] scan_clk $corner]}]
        incr count
    }
    expr {$sum / $count}
}

# Each domain's lag behind the reference domain, the latest one at the slow
# corner, at both corners, in ps. A chain scales with the corner unlike the
# trees, so it is judged at both.
proc lags {reference {domains {}}} {
    global domain_pins
    if {![llength $domains]} { set domains [dict keys $domain_pins] }
    set lags {}
    foreach corner {slow fast} {
        set latest [domain_mean [dict get $domain_pins $reference] $corner]
        foreach domain $domains {
            dict set lags $domain $corner [expr {$latest - [domain_mean [dict get $domain_pins $domain] $corner]}]
        }
    }
    return $lags
}

# The forwarded clock's own mux follows the clk_half domain.
if {[$block findInst u_reset.u_half_out_mux] ne "NULL"} {
    dict lappend domain_muxes half u_reset.u_half_out_mux
}

set means {}
dict for {domain pins} $domain_pins { dict set means $domain [domain_mean $pins slow] }
set reference [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]

# A buffer of a chain that gained nothing comes out again.
proc unchain {buffer} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name $buffer]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set lags [lags $reference]
dict for {domain pins} $domain_pins {
    puts [format "scan clock: %-5s %5d registers, %2d root muxes, behind by %.1f ps (slow) and %.1f ps (fast)" \
        $domain [llength $pins] [llength [dict get $domain_muxes $domain]] \
        [dict get $lags $domain slow] [dict get $lags $domain fast]]
}

# DELAY CHAINS
# Stages are added while the larger lag of the two corners falls.
dict for {domain pins} $domain_pins {
    set loads [lmap mux [dict get $domain_muxes $domain] { get_pins $mux/B1 }]
    set chain {}
    set worst [tcl::mathfunc::max {*}[lmap corner {slow fast} { expr {abs([dict get $lags $domain $corner])} }]]
    while {$worst > $scan_clock_tolerance && [llength $chain] < $scan_clock_max_stages} {
        set stage [llength $chain]
        set buffer [insert_buffer -buffer_cell $scan_clock_buffer -load_pins $loads -load_pins_on_diff_nets \
            -buffer_name scan_clock_${domain}_$stage -net_name scan_clock_${domain}_$stage]
        estimate_parasitics -placement
        set lag [dict get [lags $reference $domain] $domain]
        set now [tcl::mathfunc::max {*}[lmap corner {slow fast} { expr {abs([dict get $lag $corner])} }]]
        # A stage that takes the domain past the reference at the slow corner,
        # less its lead, adds to the insertion delay that must stay under
        # the limit.
        set lead [expr {[dict exists $scan_clock_lead $domain] ? [dict get $scan_clock_lead $domain] : 0}]
        if {$now >= $worst || [dict get $lag slow] < $lead - $scan_clock_tolerance} {
            unchain $buffer
            estimate_parasitics -placement
            break
        }
        lappend chain $buffer
        set worst $now
    }
    if {[llength $chain]} { set_dont_touch $chain }
}
set_dont_touch [get_cells scan_clock_source]
set_dont_touch [get_nets [list scan_clock_source_net [$port_net getName]]]

set lags [lags $reference]
dict for {domain pins} $domain_pins {
    puts [format "scan clock: %-5s behind by %.1f ps (slow) and %.1f ps (fast)" $domain \
        [dict get $lags $domain slow] [dict get $lags $domain fast]]
}

# FORWARDED CLOCK IN SHIFT
# In shift clk_half_out forwards scan_clk and keeps a hold check at the port,
# while its path stays untouched for func. Where the clk_half chain leaves it
# early, buffers go ahead of its own mux's scan_clk input, which func never
# selects.
set forward_mux [$block findInst u_reset.u_half_out_mux]
if {$forward_mux ne "NULL"} {
    set stages 0
    while {$stages < $scan_clock_max_stages} {
        set slack [get_property [lindex [find_timing_paths -path_delay min -to [get_ports clk_half_out]] 0] slack]
        if {$slack >= $scan_hold_margin} break
        set_dont_touch [insert_buffer -buffer_cell $scan_clock_buffer -load_pins [get_pins u_reset.u_half_out_mux/B1] \
            -buffer_name scan_clock_forward_$stages -net_name scan_clock_forward_$stages]
        incr stages
        estimate_parasitics -placement
    }
    puts [format "scan clock: clk_half_out gets %d buffers, hold slack %.1f ps" $stages $slack]
}

# SCAN LOADS ON THEIR OWN BRANCH
# A flop's QN drives the next flop's SI beside its functional loads. Where
# repair padded such a net, it moved functional loads behind the hold
# buffers too, and those delays stay in every functional path through them.
# Each stitch that misses hold, on a net with other loads, is moved behind a
# buffer of its own first, which also serves as its first hold buffer.
set stitch_pins [concat [get_pins -quiet */SI] [all_registers -level_sensitive -data_pins]]
set splits 0
foreach path_end [find_timing_paths -path_delay min -to $stitch_pins -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $scan_hold_margin] {
    set pin [$path_end pin]
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 2} continue
    insert_buffer -buffer_cell $scan_split_buffer -load_pins $pin -buffer_name hold_scan_$splits -net_name hold_scan_$splits
    incr splits
}
puts "scan clock: $splits stitches split from shared nets"
estimate_parasitics -placement

# SHIFT HOLD
# The functional inputs are timed in shift from the registers' mean arrival,
# and some of their registers lie after it. Hold is repaired here, in this
# mode, before the functional repairs that follow.
repair_timing -hold -hold_margin $scan_hold_margin -setup_margin 0

# INPUT PORT BUFFERS
# The hold buffers put behind the functional inputs here are not needed in
# func, and the functional setup repair that follows took them out together
# with the port buffers, so that rx and lp inputs met their flops directly.
# Every buffer from such a port to its first logic cell is kept from later
# repairs.
set port_buffers {}
foreach port [get_ports {lp_req_valid lp_req_data[*] lp_rsp_ready rx0_* rx1_* ring_in_* scan_in[*]}] {
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            lappend port_buffers [$inst getName]
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "scan clock: [llength $port_buffers] input port buffers kept"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_slacks 4_2_shift
write_db $out/4_2_shift.odb
