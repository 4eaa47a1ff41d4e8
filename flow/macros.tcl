# MACRO PLACEMENT
# Every memory is found by its master. Places are computed from the core and
# the LEF sizes, so that a new outline moves them along. All pins of these
# macros lie on the left edge in R0, so MY turns them to the right edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set center_x [expr {($core_left + $core_right) / 2}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The pin edge lands on a multiple of 0.144 um, where M3 and M5 tracks both
# cross the 24 nm pins. The lower edge lands on a multiple of 2.16 um, where
# the rows (0.270 um) and the M4 tracks (0.048 um) meet. A memory off the
# row grid left its M4 pins without clean access for the router.
proc place_memory {inst x y orientation} {
    set width [lindex [master_size [[$inst getMaster] getName]] 0]
    if {$orientation eq "MY"} {
        set pin_edge [expr {round(($x + $width - 0.024) / 0.144) * 0.144}]
        set x [expr {$pin_edge - $width + 0.024}]
    } else {
        set x [expr {round($x / 0.144) * 0.144}]
    }
    set y [expr {round($y / 2.16) * 2.16}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set halo [expr {round($::macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# A mirrored pair: the left macro faces right, the right one faces left, and
# their pins meet in the channel between them.
proc place_pair {first second left y channel} {
    set width [lindex [master_size [[$first getMaster] getName]] 0]
    place_memory $first $left $y MY
    place_memory $second [expr {$left + $width + $channel}] $y R0
}

# OUTSTANDING-REQUEST TABLE
# Four pairs along the router edge, two on each side of the local-port logic,
# above the links' pins. The middle gap clears the reorder buffer below, so
# that no column of the strip crosses two macro tiers there.
set ost [macros_of fakeram7_128x64]
if {[llength $ost] != 8} { error "expected 8 fakeram7_128x64, found [llength $ost]" }
lassign [master_size fakeram7_128x64] ost_width ost_height
set ost_pair_width [expr {2 * $ost_width + $ost_channel}]
set ost_y [expr {floor(($core_top - $ost_height) / 2.16) * 2.16}]
set inner_west [expr {$center_x - $ost_center_gap / 2 - $ost_pair_width}]
set inner_east [expr {$center_x + $ost_center_gap / 2}]
set ost_lefts [list \
    [expr {$inner_west - $ost_pair_gap - $ost_pair_width}] $inner_west \
    $inner_east [expr {$inner_east + $ost_pair_width + $ost_pair_gap}]]
foreach {first second} $ost left $ost_lefts {
    place_pair $first $second $left $ost_y $ost_channel
}

# REORDER BUFFER
# Two pairs back to back on the PHY edge in the middle of the strip, between
# the links' receive logic that writes it, and below the response port.
set rob [macros_of fakeregfile_128x64]
if {[llength $rob] != 4} { error "expected 4 fakeregfile_128x64, found [llength $rob]" }
lassign [master_size fakeregfile_128x64] rob_width rob_height
set rob_pair_width [expr {2 * $rob_width + $rob_channel}]
set rob_left [expr {$center_x - $rob_pair_width - $rob_pair_gap / 2}]
set rob_right [expr {$center_x + $rob_pair_width + $rob_pair_gap / 2}]
if {$inner_west + $ost_pair_width + 2 * $macro_halo > $rob_left + 0.001} {
    error "the OST groups stand over the reorder buffer"
}
foreach {first second} $rob left [list $rob_left [expr {$rob_left + $rob_pair_width + $rob_pair_gap}]] {
    place_pair $first $second $left $core_bottom $rob_channel
}

# ELASTIC BUFFERS
# One pair per link on the PHY edge, whose channel stands over all the link's
# pins: the rows in it take the link's pin registers, between the pins and
# the macros' pin edges. The link is told by the clock that reaches the write
# port, and its pins by their prefixes.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set next "NULL"
        foreach input [[$driver getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set name [[$input getMTerm] getName]
            if {$name in {A A1 CLK}} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}

proc pin_span {prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set positions {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $prefix [$bterm getName]]} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend positions [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            }
        }
    }
    if {![llength $positions]} { error "no pins match $prefix" }
    list [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]
}

set eb_links {clk_rx0 {} clk_rx1 {}}
foreach inst [macros_of fakeregfile_64x64] {
    set clock [clock_port_of [$inst findITerm wclk]]
    if {![dict exists $eb_links $clock]} { error "[$inst getName]: write clock traced to '$clock'" }
    dict lappend eb_links $clock $inst
}
lassign [master_size fakeregfile_64x64] eb_width eb_height
set eb_pair_width [expr {2 * $eb_width + $eb_channel}]
dict for {clock pair} $eb_links {
    if {[llength $pair] != 2} { error "$clock writes [llength $pair] elastic-buffer macros, expected 2" }
    set link [string index $clock end]
    lassign [pin_span "?x${link}_*"] low high
    set left [expr {($low + $high) / 2 - $eb_pair_width / 2}]
    set rows_low [expr {$left + $eb_width + $macro_halo}]
    set rows_high [expr {$left + $eb_width + $eb_channel - $macro_halo}]
    if {$low < $rows_low || $high > $rows_high} {
        error "the elastic buffers' channel of link $link leaves its pins from $low to $high"
    }
    if {$left + $eb_pair_width + 2 * $macro_halo > $rob_left && $left - 2 * $macro_halo < $rob_right} {
        error "the elastic buffers of link $link would meet the reorder buffer"
    }
    place_pair {*}$pair $left $core_bottom $eb_channel
}
