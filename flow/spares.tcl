# SPARE CELLS
# Spare gates and flops stand in the base layers so that a fault found after
# the base masks are made can be mended in metal alone. They go in clusters on
# a grid over the core, each cluster into the free sites nearest its grid
# point, with every input on a tie cell of its cluster and every output open.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLUSTER GRID
# The core is cut into equal cells, one cluster aimed at the middle of each.
# The farthest point of a cell of width w and height h lies w/2 + h/2 away
# along the wires that a repair would route. The grid with the fewest
# clusters that keeps this within the reach, less a margin for each
# cluster's move to free sites, is taken.
set core_dx [expr {double([$core dx]) / $dbu}]
set core_dy [expr {double([$core dy]) / $dbu}]
set reach [expr {$spare_reach - $spare_margin}]
set grid {}
for {set grid_rows 1} {$grid_rows <= 32} {incr grid_rows} {
    set half_height [expr {$core_dy / $grid_rows / 2}]
    if {$half_height >= $reach} continue
    set grid_columns [expr {int(ceil($core_dx / (2 * ($reach - $half_height))))}]
    if {![llength $grid] || $grid_rows * $grid_columns < [tcl::mathop::* {*}$grid]} {
        set grid [list $grid_rows $grid_columns]
    }
}
lassign $grid grid_rows grid_columns
set cell_dx [expr {$core_dx / $grid_columns}]
set cell_dy [expr {$core_dy / $grid_rows}]
puts [format "spares: %d x %d clusters, cells of %.2f x %.2f um, corners %.2f um from their cluster" \
    $grid_rows $grid_columns $cell_dx $cell_dy [expr {($cell_dx + $cell_dy) / 2}]]

# FREE SITES
# One string a row of the core and a character a site, 0 where the site is
# free. Rows cut away beside the macros, macros with their halos, fixed cells
# and placed cells are taken. A cell from global placement takes its sites in
# the row nearest its middle, where legalization will put it.
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set sites [expr {[$core dx] / $site_width}]
set levels [expr {[$core dy] / $row_height}]
for {set level 0} {$level < $levels} {incr level} {
    set free($level) [string repeat 1 $sites]
}

proc set_sites {level first last value} {
    global free sites levels
    if {$level < 0 || $level >= $levels} return
    set first [expr {max($first, 0)}]
    set last [expr {min($last, $sites - 1)}]
    if {$first > $last} return
    set free($level) [string replace $free($level) $first $last [string repeat $value [expr {$last - $first + 1}]]]
}

# Sites and rows that a box covers, as {first last bottom top}.
proc box_span {x0 y0 x1 y1} {
    global core site_width row_height
    list [expr {($x0 - [$core xMin]) / $site_width}] [expr {($x1 - [$core xMin] + $site_width - 1) / $site_width - 1}] \
        [expr {($y0 - [$core yMin]) / $row_height}] [expr {($y1 - [$core yMin] + $row_height - 1) / $row_height - 1}]
}

foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [box_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]] first last bottom
    set_sites $bottom $first $last 0
    set orient($bottom) [$row getOrient]
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
    }
    lassign [box_span $x0 $y0 $x1 $y1] first last bottom top
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        set bottom [expr {round((($y0 + $y1) / 2.0 - [$core yMin]) / $row_height - 0.5)}]
        set top $bottom
    }
    for {set level $bottom} {$level <= $top} {incr level} {
        set_sites $level $first $last 1
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign [box_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]] first last bottom top
    for {set level $bottom} {$level <= $top} {incr level} {
        set_sites $level $first $last 1
    }
}

# The free run of a width nearest a point, as {level site distance}, with the
# distance in sites and rows counted in um. Rows are searched outward until
# a row lies farther than the best run found.
proc nearest_run {width target_site target_level} {
    global free levels site_width row_height dbu
    set pattern [string repeat 0 $width]
    set best {}
    for {set step 0} {$step < $levels} {incr step} {
        set row_distance [expr {double($step) * $row_height / $dbu}]
        if {[llength $best] && $row_distance >= [lindex $best 2]} break
        foreach level [lsort -unique [list [expr {$target_level - $step}] [expr {$target_level + $step}]]] {
            if {$level < 0 || $level >= $levels} continue
            set after [string first $pattern $free($level) [expr {max($target_site, 0)}]]
            set before [string last $pattern $free($level) [expr {$target_site + $width - 1}]]
            foreach start [list $after $before] {
                if {$start < 0} continue
                set distance [expr {abs($start - $target_site) * double($site_width) / $dbu + $row_distance}]
                if {![llength $best] || $distance < [lindex $best 2]} { set best [list $level $start $distance] }
            }
        }
    }
    return $best
}

# MIX
# The widest cell goes first, nearest the grid point, and the others are
# placed nearest to it. Aimed at the point itself, a cluster whose point lay
# on a memory split around it.
set members {}
foreach {kind master_name count tie} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name for $kind" }
    if {![dict exists $spare_ties $tie]} { error "spares: $kind is tied to '$tie', which has no tie cell" }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list $kind $index $master $tie [$master getWidth]]
    }
}
foreach {tie master_name} $spare_ties {
    if {[lsearch -exact -index 3 $members $tie] < 0} continue
    set master [$db findMaster $master_name]
    lappend members [list tie$tie 0 $master $tie [$master getWidth]]
}
set members [lsort -integer -decreasing -index 4 $members]

# CLUSTERS
set cluster 0
set spares {}
set moves {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set grid_column 0} {$grid_column < $grid_columns} {incr grid_column} {
        set prefix [format "spare_c%02d" $cluster]
        set point_x [expr {[$core xMin] + round(($grid_column + 0.5) * $cell_dx * $dbu)}]
        set point_y [expr {[$core yMin] + round(($grid_row + 0.5) * $cell_dy * $dbu)}]
        set ties {}
        foreach {tie master_name} $spare_ties {
            if {[lsearch -exact -index 3 $members $tie] < 0} continue
            dict set ties $tie [odb::dbNet_create $block ${prefix}_$tie]
        }
        set aim_x $point_x
        set aim_y $point_y
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member kind index master tie
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            set width [expr {[$master getWidth] / $site_width}]
            set run [nearest_run $width [expr {($aim_x - [$core xMin] - [$master getWidth] / 2) / $site_width}] \
                [expr {($aim_y - [$core yMin]) / $row_height}]]
            if {![llength $run]} { error "spares: no free row for $prefix" }
            lassign $run level start
            set_sites $level $start [expr {$start + $width - 1}] 1
            set x [expr {[$core xMin] + $start * $site_width}]
            set y [expr {[$core yMin] + $level * $row_height}]
            $inst setOrient $orient($level)
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$member eq [lindex $members 0]} {
                set aim_x [expr {$x + [$master getWidth] / 2}]
                set aim_y [expr {$y + $row_height / 2}]
            }
            incr sum_x [expr {$x + [$master getWidth] / 2}]
            incr sum_y [expr {$y + $row_height / 2}]

            set net [dict get $ties $tie]
            foreach iterm [$inst getITerms] {
                if {[string match tie* $kind] ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { $iterm connect $net }
            }
            lappend spares $inst
        }
        set middle_x [expr {double($sum_x) / [llength $members]}]
        set middle_y [expr {double($sum_y) / [llength $members]}]
        lappend moves [expr {(abs($middle_x - $point_x) + abs($middle_y - $point_y)) / $dbu}]
        incr cluster
    }
}
global_connect

# PROTECTION
# Repair and the ECO rounds must neither size, move off nor remove a spare,
# nor buffer its tie nets. The flops stay free until the clock tree is built,
# since the tree builder stops on a register that it may not touch.
set gates [lmap inst $spares { if {[[$inst getMaster] isSequential]} continue; $inst getName }]
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets spare_c*]

set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d clusters of %d cells, %d cells in %.1f um2, clusters %.2f um from their points on average, %.2f at most" \
    $cluster [llength $members] [llength $spares] $area \
    [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]
