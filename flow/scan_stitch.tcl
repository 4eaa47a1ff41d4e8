# SCAN STITCHING
# After a first global placement every scan flop is put into one of eight
# chains. Flops are ordered by clock domain, and inside a domain by the clock
# gate that clocks them, gates in turn along the strip. The flops of one gate,
# and the ungated flops of each 20 um column, are ordered in 10 um columns,
# alternating down and up. The clk_core flops are split into runs with each
# smaller domain between two of them, so that a chain only ever changes
# between clk_core and one other domain. Those crossings carry the functional
# exceptions, and the scan ports can be timed against clk_core. The ordered
# list is cut into chains of nearly equal length. A DLLx1 lockup latch,
# transparent while its launching clock is low, sits wherever a chain changes
# domain. A synchroniser's first stage is always followed by its own second
# stage, so no chain ends on one and its output feeds only the next stage.
#
# Two flops behind different gates share their clock path only down to the
# branch above both gates. A stitch between them loses the common-path credit
# of the derates and takes the skew between the branches, so it nearly always
# needs a hold buffer, while a stitch inside one gate's registers seldom does.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set domain_order {clk_core clk_half clk_rx0 clk_rx1 clk_ring}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Walks from a clock pin back to its root port, and returns the domain and
# the first clock gate on the way (free where there is none). The clock
# gates are sequential cells too, but the walk passes through them. Any
# other register on the way is the divider, whose output is clk_half.
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gate free
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list "" $gate] }
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gate] }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list "" $gate] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq "free"} { set gate [$inst getName] }
        } elseif {[[$inst getMaster] isSequential]} {
            return [list clk_half $gate]
        }
        set next "NULL"
        foreach pin {A A1 CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return [list "" $gate]
}

# The scan flop whose D this output reaches, through buffers and inverters.
proc next_stage {iterm} {
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set further {}
        foreach net $frontier {
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                set pin [[$load getMTerm] getName]
                if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "D"} { return $inst }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $further
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY DOMAIN AND GATE
set flops {}
set gate_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [clock_source [$inst findITerm CLK]] domain gate
    if {$domain ni $domain_order} { error "scan stitch: [$inst getName] is clocked from '$domain'" }
    dict lappend flops $domain $inst
    dict set gate_of $inst $gate
}

# SYNCHRONISER PAIRS
# A first stage and its second stage form one unit of the order.
set follower {}
set followed {}
foreach inst [dict values $flops] {
    foreach flop $inst {
        if {![string match *q_meta* [$flop getName]]} continue
        set second [next_stage [$flop findITerm QN]]
        if {$second eq ""} { error "scan stitch: no second stage after [$flop getName]" }
        dict set follower $flop $second
        dict set followed $second 1
    }
}

# ORDER
# Snake order of a list of flops in columns.
proc column_order {members} {
    global column
    set keyed {}
    foreach flop $members {
        lassign [location $flop] x y
        set band [expr {$x / $column}]
        set key [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $key [$flop getName] $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }
}

set column [expr {round(10.0 * $dbu)}]
set free_column [expr {round(20.0 * $dbu)}]
set domain_units {}
foreach domain $domain_order {
    if {![dict exists $flops $domain]} continue
    set groups {}
    foreach flop [dict get $flops $domain] {
        if {[dict exists $followed $flop]} continue
        set gate [dict get $gate_of $flop]
        if {$gate eq "free"} {
            lassign [location $flop] x y
            set gate "free [expr {$x / $free_column}]"
        }
        dict lappend groups $gate $flop
    }
    set keyed {}
    dict for {gate members} $groups {
        set sum 0
        foreach flop $members { incr sum [lindex [location $flop] 0] }
        lappend keyed [list [expr {$sum / [llength $members]}] $gate]
    }
    foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
        foreach flop [column_order [dict get $groups [lindex $item 1]]] {
            set unit [list $flop]
            if {[dict exists $follower $flop]} { lappend unit [dict get $follower $flop] }
            dict lappend domain_units $domain [list $domain $unit]
        }
    }
    set gates [llength [lsearch -all -inline -not -glob [dict keys $groups] "free *"]]
    puts "scan stitch: $domain has [llength [dict get $flops $domain]] flops behind $gates clock gates and [expr {[dict size $groups] - $gates}] free columns"
}

set others [lrange [dict keys $domain_units] 1 end]
set core_units [dict get $domain_units clk_core]
set run [expr {int(ceil(double([llength $core_units]) / ([llength $others] + 1)))}]
set units [lrange $core_units 0 [expr {$run - 1}]]
set start $run
foreach domain $others {
    lappend units {*}[dict get $domain_units $domain]
    lappend units {*}[lrange $core_units $start [expr {$start + $run - 1}]]
    incr start $run
}

# CHAINS
set total 0
foreach unit $units { incr total [llength [lindex $unit 1]] }
set length [expr {int(ceil(double($total) / $scan_chains))}]
set chains {}
set chain {}
set count 0
foreach unit $units {
    lassign $unit domain members
    if {$count >= $length && [llength $chains] < $scan_chains - 1} {
        lappend chains $chain
        set chain {}
        set count 0
    }
    foreach member $members { lappend chain [list $domain $member] }
    incr count [llength $members]
}
lappend chains $chain

# WIRING
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latches 0

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net ne "NULL"} { error "scan stitch: net $name exists" }
    odb::dbNet_create $block $name
}

proc place_between {inst first second} {
    lassign [location $first] x1 y1
    lassign [location $second] x2 y2
    $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $inst setPlacementStatus PLACED
}

proc place_near {inst other} {
    lassign [location $other] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set index 0
foreach chain $chains {
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} { error "scan stitch: no scan ports for chain $index" }

    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [new_net "scan_in\[$index\]"]
        $port_in connect $net
    }
    set previous_domain ""
    set previous ""
    foreach link $chain {
        lassign $link domain flop
        if {$previous ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$latches"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [new_net "scan_lockup_${index}_${latches}_q"]
            [$latch findITerm Q] connect $net
            place_between $latch $previous $flop
            incr latches
        }
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [new_net "[$flop getName]_scan_q"]
            [$flop findITerm QN] connect $net
        }
        set previous $flop
        set previous_domain $domain
    }

    # The RTL ties scan_out low. The tie goes, and a buffer drives the port.
    set old [$port_out getNet]
    if {$old ne "NULL"} {
        set tie [driver_of $old]
        $port_out disconnect
        if {$tie ne "" && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy [$tie getInst]
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    set out_net [new_net "scan_out_$index"]
    $port_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    place_near $buffer $previous
    puts "scan chain $index: [llength $chain] flops, from [lindex $chain 0 0] to [lindex $chain end 0]"
    incr index
}
puts "scan stitch: $total flops in $index chains, $latches lockup latches"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Where placement has not
# buffered it yet, loads are grouped along the strip, 16 to a buffer, level
# by level, until the port drives 16 or fewer.
set tree_master [$db findMaster BUFx4f_ASAP7_75t_R]
set root [$block findNet scan_en]
set loads {}
foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
}
set level 0
while {[llength $loads] > 16} {
    set keyed {}
    foreach iterm $loads {
        lassign [location [$iterm getInst]] x y
        set band [expr {$x / $column}]
        lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $iterm]
    }
    set sorted [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    set drivers {}
    for {set start 0} {$start < [llength $sorted]} {incr start 16} {
        set group [lrange $sorted $start [expr {$start + 15}]]
        set name "scan_en_tree_${level}_[llength $drivers]"
        set buffer [odb::dbInst_create $block $tree_master $name]
        set net [new_net ${name}_y]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [location [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $root
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    incr level
}
puts "scan stitch: scan_en tree of $level levels"
global_connect
