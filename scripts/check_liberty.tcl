set platform $::env(PLATFORM_DIR)
set side $::env(SIDE)
set corner $::env(CORNER)
set check $::env(CHECK_DIR)
set tolerance $::env(TOLERANCE_PS)
file mkdir $check

proc read_corner_libraries {process with_macros} {
    foreach flavor {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            read_liberty $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_${stamp}.lib.gz
        }
        read_liberty $::platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    }
    if {!$with_macros} return
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty $::platform/lib/NLDM/$macro.lib
    }
}

proc read_lines {file} {
    set input [open $file]
    set lines [split [read $input] "\n"]
    close $input
    return $lines
}

proc write_lines {file lines} {
    set output [open $file w]
    puts $output [join $lines "\n"]
    close $output
}

# Worst setup and hold slack of every port but those skipped. Clocks and
# ports held by case analysis have none, and a generated clock on a port is
# compared by its arrival.
proc port_slacks {skipped} {
    set found {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $skipped || [get_property $port direction] ni {input output}} continue
        dict set found $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $found
}

if {$side eq "layout"} {

    # BUDGETS
    # The hand-off constraints count some port budgets from a register near
    # the mean clock arrival, which the model has no pin for. Both sides take
    # every budget from the clock edge at the block's pin instead, so that
    # they meet the same edge.
    set commands {}
    set command ""
    foreach line [read_lines $::env(HANDOFF)/dmu_func.sdc] {
        if {[string index $line end] eq "\\"} {
            append command [string range $line 0 end-1]
            continue
        }
        lappend commands [regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} "$command$line" ""]
        set command ""
    }
    write_lines $check/budgets_layout_$corner.sdc $commands

    # The model knows only the block's ports, so a clock generated inside
    # is left out, and one generated on a port is made again from the clock
    # port at the root of its masters. Its registers answer to that root
    # clock in the model, one edge in every divide_by, so the paths between
    # the two take that many root periods for setup.
    set internal {}
    set generated {}
    set kept {}
    set dropped {}
    foreach command $commands {
        set verb [lindex [regexp -inline {^\s*(\S+)} $command] 1]
        if {$verb eq "" || [string index $verb 0] eq "#" || $verb eq "current_design"} continue
        if {$verb eq "create_generated_clock"} {
            regexp {\-name (\S+)} $command -> name
            regexp {\-source \[get_(ports|pins) \{([^\}]*)\}\]} $command -> source_kind source
            set master [expr {[regexp {\-master_clock \[get_clocks \{([^\}]*)\}\]} $command -> found] ? $found : ""}]
            set factor [expr {[regexp {\-divide_by (\d+)} $command -> found] ? $found : 1}]
            dict set generated $name [list $source_kind $source $master $factor [regexp {\[get_ports [^\]]*\]\s*$} $command]]
            continue
        }
        if {$verb eq "set_timing_derate" && [regexp {get_lib_cells} $command]} {
            dict incr dropped $verb
            continue
        }
        lappend kept $command
    }
    set roots {}
    dict for {name clock} $generated {
        lassign $clock source_kind source master factor on_port
        if {!$on_port} {
            lappend internal $name
            continue
        }
        set register_clock $master
        while {$source_kind ne "ports"} {
            if {![dict exists $generated $master]} { error "check_liberty: clock $name has no master on a port" }
            lassign [dict get $generated $master] source_kind source master step
            set factor [expr {$factor * $step}]
        }
        regexp {\[get_ports \{?([^\}\]]*)\}?\]\s*$} [lsearch -inline -glob $commands "create_generated_clock -name $name *"] -> port
        lappend roots [list $name $source $port $factor $register_clock]
    }
    set wrapper_sdc {}
    foreach command $kept {
        set internal_clock 0
        foreach name $internal {
            if {[string first "get_clocks \{$name\}" $command] >= 0 || [regexp "\\s$name\\s*$" $command]} { set internal_clock 1 }
        }
        if {$internal_clock || [regexp {get_(pins|cells|nets)} $command]} {
            dict incr dropped [lindex [regexp -inline {^\s*(\S+)} $command] 1]
            continue
        }
        lappend wrapper_sdc $command
        if {[regexp {^create_clock} $command]} {
            foreach root $roots {
                lassign $root name source port factor
                if {![regexp "\\\[get_ports \\\{$source\\\}\\\]" $command]} continue
                lappend wrapper_sdc "create_generated_clock -name $name -source \[get_ports \{$source\}\] -divide_by $factor \[get_ports \{$port\}\]"
            }
        }
    }
    # The same registers take the uncertainty of their own clock, which the
    # model no longer names, on paths from the generated clock.
    foreach root $roots {
        lassign $root name source port factor register_clock
        if {$factor == 1} continue
        regexp {\-name (\S+)} [lsearch -inline -regexp $commands "create_clock .*get_ports \\\{$source\\\}"] -> master
        foreach command [lsearch -all -inline -regexp $commands "^set_clock_uncertainty .*\\s$register_clock\\s*$"] {
            regexp {(-setup|-hold)\s+(\S+)} $command -> kind value
            lappend wrapper_sdc "set_clock_uncertainty $kind $value -from \[get_clocks $name\] -to \[get_clocks $master\]"
        }
        lappend wrapper_sdc "set_multicycle_path $factor -setup -end -from \[get_clocks $name\] -to \[get_clocks $master\]"
        lappend wrapper_sdc "set_multicycle_path [expr {$factor - 1}] -hold -end -from \[get_clocks $name\] -to \[get_clocks $master\]"
        lappend wrapper_sdc "set_multicycle_path $factor -setup -start -from \[get_clocks $master\] -to \[get_clocks $name\]"
        lappend wrapper_sdc "set_multicycle_path [expr {$factor - 1}] -hold -start -from \[get_clocks $master\] -to \[get_clocks $name\]"
    }
    write_lines $check/budgets_model_$corner.sdc $wrapper_sdc
    puts "check_liberty: model budgets leave out [join [lmap {verb count} $dropped {format "%d %s" $count $verb}] {, }]"

    # FLAT BLOCK
    read_db $::env(HANDOFF_DB)
    read_corner_libraries $corner 1
    read_sdc $check/budgets_layout_$corner.sdc
    read_spef $::env(HANDOFF)/dmu_$corner.spef

    set clock_ports {}
    foreach command $commands {
        if {[regexp {^create_(generated_)?clock .*\[get_ports \{?([^\}\]]*)\}?\]\s*$} $command -> - port]} { lappend clock_ports $port }
    }
    set held {}
    foreach command [lsearch -all -inline -glob $commands "set_case_analysis *"] {
        if {[regexp {get_ports \{([^\}]*)\}} $command -> port]} { lappend held $port }
    }

    # An asynchronous input bounded from its pin, ignoring clock latency, has
    # an arc in the model that counts from the clock pin instead. Its bound
    # is not the model's to keep, so the port is listed and not compared.
    set unmodelled {}
    foreach command [lsearch -all -inline -regexp $commands {^set_max_delay .*-ignore_clock_latency.*-from}] {
        foreach {- port} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] { lappend unmodelled $port }
    }
    set table [open $check/layout_$corner.txt w]
    puts $table [list skipped [concat $clock_ports $held]]
    puts $table [list unmodelled $unmodelled]
    foreach {name clock} [concat {*}[lmap root $roots { list [lindex $root 2] [lindex $root 0] }]] {
        set arrival {}
        foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
            lappend arrival [get_property [get_ports $name] $property]
        }
        puts $table [list clock $name $arrival]
    }

    # The model cannot see that the forwarded clock and the registers share
    # the top of the clk_half tree, so the pessimism of that shared part
    # stays in it. The layout is compared without that credit, and the credit
    # is reported.
    set credited [port_slacks [concat $clock_ports $held]]
    set ::sta_crpr_enabled 0
    dict for {name slacks} [port_slacks [concat $clock_ports $held]] {
        puts $table [list port $name $slacks [dict get $credited $name]]
    }
    close $table

    # WRAPPER
    # One instance of the block, every port brought out under its own name.
    set buses {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set ports [lsort [dict keys $buses]]
    set verilog [list "module dmu_wrapper ([join $ports {, }]);"]
    foreach name $ports {
        set bits [dict get $buses $name]
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend verilog "  [dict get $directions $name] $range$name;"
    }
    lappend verilog "  dmu u_dmu ([join [lmap name $ports { format ".%s(%s)" $name $name }] {, }]);" "endmodule"
    write_lines $check/wrapper_$corner.v $verilog
    puts "check_liberty: $corner layout slacks of [dict size $credited] ports in $check/layout_$corner.txt"
    exit 0
}

# MODEL
read_corner_libraries $corner 0
read_liberty $::env(LIBERTY)
read_verilog $check/wrapper_$corner.v
link_design dmu_wrapper
read_sdc $check/budgets_model_$corner.sdc

set skipped {}
set unmodelled {}
set clocks {}
set layout {}
foreach line [read_lines $check/layout_$corner.txt] {
    if {$line eq ""} continue
    switch [lindex $line 0] {
        skipped { set skipped [lindex $line 1] }
        unmodelled { set unmodelled [lindex $line 1] }
        clock { dict set clocks [lindex $line 1] [lindex $line 2] }
        port {
            dict set layout [lindex $line 1] [lindex $line 2]
            dict set credited [lindex $line 1] [lindex $line 3]
        }
    }
}
set model [port_slacks [concat $skipped [dict keys $clocks]]]

# COMPARISON
proc difference {first second} {
    if {$first eq "INF" || $second eq "INF"} { return [expr {$first eq $second ? 0.0 : "INF"}] }
    expr {abs($first - $second)}
}

proc ps {value} { expr {[string is double -strict $value] && $value ne "INF" ? [format %.1f $value] : $value} }

set faults {}
dict for {name arrivals} $clocks {
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} expected $arrivals {
        set value [get_property [get_ports $name] $property]
        set gap [difference $expected $value]
        if {$gap eq "INF" || $gap > $tolerance} {
            lappend faults "$name $property: layout [ps $expected], model [ps $value] ps"
        }
    }
    puts [format "liberty %s: %s rises at %s ps in the layout and %s ps in the model (early:late)" $corner $name \
        [join [lmap value [lrange $arrivals 0 1] { ps $value }] :] \
        [join [lmap property {arrival_min_rise arrival_max_rise} { ps [get_property [get_ports $name] $property] }] :]]
}

# The worst difference of each bus and check, with the credit for the
# shared clock path that the layout gives there.
set worst {}
dict for {name slacks} $layout {
    if {$name in $unmodelled} continue
    if {![dict exists $model $name]} {
        lappend faults "$name: no such port in the model"
        continue
    }
    set bus [regsub {\[\d+\]$} $name ""]
    foreach check {setup hold} expected $slacks value [dict get $model $name] with_credit [dict get $credited $name] {
        set gap [difference $expected $value]
        if {$gap eq "INF" || $gap > $tolerance} {
            lappend faults "$name $check slack: layout [ps $expected], model [ps $value] ps"
        }
        set credit [expr {$expected eq "INF" ? 0.0 : $with_credit - $expected}]
        set rank [expr {$gap eq "INF" ? 1e9 : $gap}]
        if {![dict exists $worst $bus,$check] || $rank > [lindex [dict get $worst $bus,$check] 0]} {
            dict set worst $bus,$check [list $rank $name $expected $value $gap $credit]
        }
    }
}

puts "liberty $corner: slacks in ps against budgets from the clock edge at each pin; the credit is the layout's for the clock path that the forwarded clock shares with the registers, which the model leaves out"
puts [format "%-18s %-6s %-22s %10s %10s %10s %10s" bus check "worst port" layout model difference credit]
foreach key [lsort [dict keys $worst]] {
    lassign [split $key ,] bus check
    lassign [dict get $worst $key] rank name expected value gap credit
    puts [format "%-18s %-6s %-22s %10s %10s %10s %10s" $bus $check $name [ps $expected] [ps $value] [ps $gap] [ps $credit]]
}
if {[llength $unmodelled]} {
    puts "liberty $corner: not compared, bounded from the pin without clock latency: [join [lsort $unmodelled] { }]"
}
foreach fault $faults { puts "liberty $corner: $fault" }
if {[llength $faults]} {
    puts [format "LIBERTY FAIL at %s: %d differences over %.1f ps in %s" $corner [llength $faults] $tolerance $::env(LIBERTY)]
    exit 1
}
puts [format "LIBERTY PASS at %s: %d ports within %.1f ps of the layout in %s" $corner \
    [expr {[dict size $layout] - [llength $unmodelled]}] $tolerance $::env(LIBERTY)]
