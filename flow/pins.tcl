set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set middle [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

# Pins of one group in the given order, spread from start towards the sign.
proc pin_group {edge patterns start sign} {
    set names [port_names $patterns]
    set span [expr {[llength $names] * $::pin_spacing}]
    set low [expr {$sign > 0 ? $start : $start - $span}]
    set high [expr {$low + $span}]
    set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $low]-[format %.3f $high]
    set_io_pin_constraint -group -order -pin_names $names
    return [expr {$sign > 0 ? $high : $low}]
}

proc eb_edge {clock side} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
        if {[clock_port_of [$inst findITerm wclk]] ne $clock} continue
        set box [$inst getBBox]
        lappend edges [expr {double($side eq "left" ? [$box xMin] : [$box xMax]) / $dbu}]
    }
    expr {$side eq "left" ? [tcl::mathfunc::min {*}$edges] : [tcl::mathfunc::max {*}$edges]}
}

# ROUTER EDGE
# The request port stands west of clk_core and the response and advance
# ports east of it, all inside the gap between the OST groups.
set pin_width 0.024
set pin_depth 0.240
place_pin -pin_name clk_core -layer $pin_layer_vertical \
    -location [list [format %.3f [expr {round($middle / 0.048) * 0.048 + 0.012}]] [expr {$die_top - $pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth]
pin_group top {clk_half_out lp_rsp_valid lp_rsp_ready lp_rsp_status* lp_rsp_requester* lp_rsp_data* lp_adv_valid lp_adv_cycle*} \
    [expr {$middle + 1.0}] 1
pin_group top {lp_req_valid lp_req_ready lp_req_data*} [expr {$middle - 1.0}] -1

# PHY EDGE
# Each link's RX pins stand next to its elastic buffer, its TX pins beyond.
set gap 1.0
set end [pin_group bottom {clk_rx0 rx0_valid rx0_sof rx0_data*} [expr {[eb_edge clk_rx0 left] - $macro_halo - $gap}] -1]
pin_group bottom {tx0_valid tx0_sof tx0_data*} [expr {$end - $gap}] -1
set end [pin_group bottom {clk_rx1 rx1_valid rx1_sof rx1_data*} [expr {[eb_edge clk_rx1 right] + $macro_halo + $gap}] 1]
pin_group bottom {tx1_valid tx1_sof tx1_data*} [expr {$end + $gap}] 1

# scan_clk enters between the two links' elastic buffers, the shortest way
# to the root muxes, which lie between 80 and 210 um along the strip.
set scan_clock_x [expr {([eb_edge clk_rx0 right] + [eb_edge clk_rx1 left]) / 2}]
place_pin -pin_name scan_clk -layer $pin_layer_vertical \
    -location [list [format %.3f [expr {round($scan_clock_x / 0.048) * 0.048 + 0.012}]] [expr {$pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth]

# SHORT EDGES
set_io_pin_constraint -pin_names [port_names {clk_ring ring_in_valid ring_in_data* rst_core_n rst_rx0_n rst_rx1_n rst_ring_n scan_mode scan_en scan_in*}] \
    -region left:*
set_io_pin_constraint -pin_names [port_names {ring_out_valid ring_out_data* scan_out*}] -region right:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing
