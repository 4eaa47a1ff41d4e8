set_thread_count 4
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "layout"}]
if {$view ni {layout clock spares}} { error "picture: VIEW is layout, clock or spares, not $view" }
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]

# MACRO LABELS
# A memory is named by its place in the hierarchy, one level a line, without
# the wrapper's own instance and the levels that every memory of its kind
# shares.
proc label_macros {} {
    global resolution
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set line [expr {9 * $resolution}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set words {}
        foreach word [split [$inst getName] .] {
            if {$word in {u_core u_macro u_data u_rx_link u_buffer}} continue
            lappend words [regsub {^[ug]_} [string map {\\ {}} $word] {}]
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $line * ([llength $words] - 1) / 2.0}]
        foreach word $words {
            add_label -position [list $x $y] -color "#d03000" -size 6 $word
            set y [expr {$y - $line}]
        }
    }
}

# CLK_CORE TREE
# Nets and cells from the clk_core pin through buffers, inverters, the root
# mux and clock gates, up to the register and memory clock pins. The divider
# flop ends the walk, so the clk_half tree stays out. A net that feeds tree
# cells is a trunk net, and one that feeds only clock pins is a leaf net.
proc core_tree {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm clk_core] getNet]]
    set trunk {}
    set leaves {}
    set cells {}
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set feeds_tree 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|AO22|ICG)} [[$inst getMaster] getName]]} continue
            set feeds_tree 1
            lappend cells [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        if {$feeds_tree} { lappend trunk [$net getName] } else { lappend leaves [$net getName] }
    }
    list $trunk $leaves [lsort -unique $cells]
}

# The clock gates stand out in a colour of their own.
proc highlight_gates {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        gui::highlight_inst [$inst getName] 2
        incr count
    }
    if {!$count} { error "picture: no clock gates in $::env(DEF)" }
    return $count
}

# SPARE CLUSTERS
# Free spare cells stand out in one colour and used ones in another. Each
# cluster is labelled with its number beside its cells, and with the kinds of
# its used cells on a second line, since a single cell is hard to see at the
# picture's scale. A gate or flop is used when its output is on a net, and a
# tie cell when its net reaches beyond the spares of its cluster.
proc spare_used {inst cluster} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![string match TIE* [[$inst getMaster] getName]]} { return 1 }
        if {[llength [[$iterm getNet] getBTerms]]} { return 1 }
        foreach load [[$iterm getNet] getITerms] {
            if {![string match spare_c${cluster}_* [[$load getInst] getName]]} { return 1 }
        }
    }
    return 0
}

proc highlight_spares {} {
    global resolution
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clusters [dict create]
    set used [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_c(\d+)_([a-z0-9]+)_} [$inst getName] -> cluster kind]} continue
        if {[spare_used $inst $cluster]} {
            gui::highlight_inst [$inst getName] 1
            dict lappend used $cluster $kind
        } else {
            gui::highlight_inst [$inst getName] 3
        }
        set box [$inst getBBox]
        dict lappend clusters $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {![dict size $clusters]} { error "picture: no spare cells in $::env(DEF)" }
    dict for {cluster boxes} $clusters {
        set left [tcl::mathfunc::min {*}[lmap {x0 y0 x1 y1} $boxes { set x0 }]]
        set bottom [tcl::mathfunc::min {*}[lmap {x0 y0 x1 y1} $boxes { set y0 }]]
        set right [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $boxes { set x1 }]]
        set top [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $boxes { set y1 }]]
        add_label -position [list [expr {double($right) / $dbu + 3 * $resolution}] [expr {double($top) / $dbu}]] \
            -color "#0030c0" -size 6 "c[scan $cluster %d]"
        if {[dict exists $used $cluster]} {
            set x [expr {($left + $right) / 2.0 / $dbu}]
            set y [expr {double($bottom) / $dbu - 6 * $resolution}]
            add_label -position [list $x $y] -color "#b06000" -size 6 "[join [lsort [dict get $used $cluster]]] used"
        }
    }
    list [dict size $clusters] [llength [concat {*}[dict values $used]]]
}

# DRAWING
# The GUI runs offscreen for the drawing. Memories are filled by their
# blockages on M4, which carries no supply wires.
proc draw {} {
    global view resolution
    gui::set_display_controls "*" visible true
    foreach group {Heat\ Maps/* Layers/* Nets/* Tracks/* Instances/Physical/* Misc/*} {
        gui::set_display_controls $group visible false
    }
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Layers/M4" color "#d8c06cff"
    label_macros

    if {$view eq "spares"} {
        # SPARES
        lassign [highlight_spares] clusters used
        puts "picture: $clusters spare clusters, used spares $used"
    } elseif {$view eq "layout"} {
        # LAYOUT
        # The straps on M5 and M6 are drawn faintly over the cells.
        gui::set_display_controls "Nets/Power" visible true
        gui::set_display_controls "Nets/Ground" visible true
        gui::set_display_controls "Layers/M5" visible true
        gui::set_display_controls "Layers/M6" visible true
        gui::set_display_controls "Layers/M5" color "#ff66cc38"
        gui::set_display_controls "Layers/M6" color "#66ccff38"
        puts "picture: [highlight_gates] clock gates"
    } else {
        # CLOCK
        gui::set_display_controls "Instances/StdCells/*" visible false
        lassign [core_tree] trunk leaves cells
        foreach net $leaves { gui::highlight_net $net 5 }
        foreach net $trunk { gui::highlight_net $net 1 }
        set block [ord::get_db_block]
        foreach cell $cells {
            if {![string match ICG* [[[$block findInst $cell] getMaster] getName]]} { gui::highlight_inst $cell 4 }
        }
        puts "picture: [highlight_gates] clock gates"
        puts "picture: clk_core tree of [llength $trunk] trunk nets, [llength $leaves] leaf nets and [llength $cells] cells"
    }

    gui::fit
    save_image -resolution $resolution $::env(IMAGE)
}

# An image that can't be written is only a warning of the GUI, and an error
# inside it does not end the run, so the file is looked for afterwards.
file delete -force $::env(IMAGE)
gui::show draw false
if {![file isfile $::env(IMAGE)]} { error "picture: no image written to $::env(IMAGE)" }
