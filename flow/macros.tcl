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
# One mirrored pair per bank, words A and B facing a shared channel. A
# 42 um memory takes half the core's height, so a pair stands only in columns
# that hold no other macro, and clear of the rows along the side edges.
set ost [macros_of fakeram_256x64]
if {[llength $ost] != 4} { error "expected 4 fakeram_256x64, found [llength $ost]" }
lassign [master_size fakeram_256x64] ost_width ost_height
set ost_pair_width [expr {2 * $ost_width + $ost_channel}]
switch $ost_arrangement {
    ends_north - ends_south {
        set ost_lefts [list [expr {$core_left + $ost_end_margin}] \
            [expr {$core_right - $ost_end_margin - $ost_pair_width}]]
    }
    inner_north {
        set ost_lefts [list [expr {$center_x - $ost_center_gap / 2 - $ost_pair_width}] \
            [expr {$center_x + $ost_center_gap / 2}]]
    }
    default { error "unknown OST arrangement $ost_arrangement" }
}
if {$ost_arrangement eq "ends_south"} {
    set ost_y $core_bottom
} else {
    set ost_y [expr {floor(($core_top - $ost_height) / 2.16) * 2.16}]
}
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
foreach left $ost_lefts {
    if {$left + $ost_pair_width + 2 * $macro_halo > $rob_left + 0.001 && $left - 2 * $macro_halo < $rob_right - 0.001} {
        error "an OST pair stands over the reorder buffer"
    }
}
switch $rob_edge {
    south { set rob_y $core_bottom }
    north { set rob_y [expr {floor(($core_top - $rob_height) / 2.16) * 2.16}] }
    default { error "unknown reorder buffer edge $rob_edge" }
}
foreach {first second} $rob left [list $rob_left [expr {$rob_left + $rob_pair_width + $rob_pair_gap}]] {
    place_pair $first $second $left $rob_y $rob_channel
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

# RECEIVE LOGIC REGIONS
# With rx_link_regions set, each link's receive logic and its TX pin
# registers are held on their side of the reorder buffer, in the rows from
# the buffer's edge past the link's elastic buffers and up to the reorder
# buffer's top. The placer closes a region to all other cells. The scan swap
# moves each flop's group to its scan twin. Release 5.0 leaves the regions
# out (run r38, trial K).
if {$rx_link_regions} {
    set block [ord::get_db_block]
    set region_top [expr {$rob_y + $rob_height + $macro_halo}]
    set region_bounds {}
    dict for {clock pair} $eb_links {
        set link [string index $clock end]
        set xs {}
        foreach inst $pair {
            lassign [$inst getLocation] x y
            lappend xs [expr {double($x) / $dbu}]
        }
        if {$link eq "0"} {
            lappend region_bounds $link [expr {[tcl::mathfunc::min {*}$xs] - $macro_halo}] [expr {$rob_left - $macro_halo}]
        } else {
            lappend region_bounds $link [expr {$rob_right + $macro_halo}] [expr {[tcl::mathfunc::max {*}$xs] + $eb_width + $macro_halo}]
        }
    }
    foreach {link low high} $region_bounds {
        set region [odb::dbRegion_create $block rx_link_$link]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($low * $dbu)}] [expr {round($core_bottom * $dbu)}] \
            [expr {round($high * $dbu)}] [expr {round($region_top * $dbu)}]
        set group [odb::dbGroup_create $region rx_link_$link]
        set members [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set cell_name [string map [list "\\" ""] [$inst getName]]
            if {[string match "g_link?$link?.u_rx_link.*" $cell_name]
                || [regexp "^g_link.$link..u_tx_link.(tx_data|tx_valid|tx_sof)" $cell_name]} {
                dict set members $inst 1
            }
        }
        # Synthesis leaves the logic between the registers without names, so
        # a cell joins when every other cell on its nets is a member.
        for {set round 0} {$round < 4} {incr round} {
            set joined 0
            foreach inst [$block getInsts] {
                if {[dict exists $members $inst] || [[$inst getMaster] isBlock]} continue
                if {![string match "_*" [$inst getName]]} continue
                set inside 1
                set touched 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    foreach other [$net getITerms] {
                        set other_inst [$other getInst]
                        if {$other_inst eq $inst} continue
                        if {![dict exists $members $other_inst]} { set inside 0; break }
                        set touched 1
                    }
                    if {!$inside} break
                }
                if {$inside && $touched} {
                    dict set members $inst 1
                    incr joined
                }
            }
            if {!$joined} break
        }
        foreach inst [dict keys $members] { $group addInst $inst }
        set members [dict size $members]
        if {!$members} { error "no receive logic found for link $link" }
        puts [format "region rx_link_%d: x %.3f to %.3f um, %d cells" $link $low $high $members]
    }
}
