# FLOORPLAN
# Release 4.0's outline, for the shorter strip of the next chip revision.
# The die is at most 30,000 um2, so the 4:1 core is at most 83.9 um high;
# it takes 310 rows (83.700 um) and 4 x that width (1,550 sites of 0.216 um).
# Release 3.0's netlist with the spare cells fills about 60% of it by the
# specification's utilization definition.
set core_width 334.800
set core_height 83.700
set core_margin 2.160                   ;# die edge to core, 40 sites and 8 rows
set utilization_target 0.60
set utilization_band 0.03               ;# allowed distance from the target at floorplan
set utilization_floor 0.57

# MACROS
set macro_halo 2.160                    ;# row keep-out around every macro
set ost_arrangement ends_south          ;# ends_north, ends_south or inner_north
set ost_channel 12.096                  ;# shared pin channel inside an OST pair
set ost_end_margin 17.280               ;# side edge to pair, rows wide enough for taps beside the halo
set ost_center_gap 66.720               ;# inner_north: local-port logic and lp_* pins over the reorder buffer
set rob_edge south                      ;# south or north
set rob_channel 12.096
set rob_pair_gap 0.432                   ;# back to back, obstructions apart
set eb_channel 31.104                    ;# the link's pins and pin registers in rows between the pair
set rx_link_regions 0                    ;# 1 fences each link's receive logic east or west of the ROB

# PINS
set pin_layer_vertical M5               ;# north and south edges
set pin_layer_horizontal M4             ;# east and west edges
set pin_spacing 0.192
set pin_group_gap 1.0                   ;# pins closer than this keep their pitch as a group
set pin_track_offset 0.012              ;# M4 rows and M5 columns of pin tracks
set pin_track_pitch 0.048

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.120
set m5_strap_pitch 5.400
set m6_strap_width 0.288
set m6_strap_pitch 5.400
set m7_strap_width 0.544
set m7_strap_pitch 16.200
set m8_strap_width 1.600
set m8_strap_pitch 16.200
set m9_strap_width 1.600
set m9_strap_pitch 16.200

# Power for the drop analysis, in watts. Each memory takes its Liberty power
# with every clock edge at 1.125 GHz (about 4.7 mW) plus the specification's
# 4 mW for a single-port and 3 mW for a 1R1W macro, so the 12 macros take
# 96 mW together.
set macro_power {fakeram_256x64 0.0087 fakeregfile_128x64 0.0077 fakeregfile_64x64 0.0077}
set root_mux_power 0.00005               ;# one clock buffer at 1 GHz
set drop_activity 0.2

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# CELLS
# Same bar as synthesis: no DFFHQx4 (no scan twin), falling-edge or
# asynchronous flops, latches, new clock gates, or the crowded small cells.
# The scan flops and lockup latches that the flow puts in may be resized.
set dont_use_cells {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
    ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# PLACEMENT
set tap_distance 25.0
# The cells take 63% of the free rows on release 4.0's outline, and the
# placer needs a target above that. A target near it spreads them over
# every row, as the lower targets of releases 2.0 and 3.0 did on their
# larger core.
set place_density 0.65
set scan_chains 8

# CLOCK TREE
set cts_max_skew 50
set cts_max_slew 60
set cts_cluster_size 24
set register_clock_gate ICGx3_ASAP7_75t_SL
set memory_clock_gate ICGx5_ASAP7_75t_SL
set memory_gate_reach 45.0                ;# um from the memory pin to the driver of its gate's feed at most
set memory_gate_wire 0.5                  ;# ps of arrival error that one um of that feed is worth
set divider_flop SDFHx4_ASAP7_75t_SL
set divider_clock_inverter INVx3_ASAP7_75t_SL
set divider_clock_buffer BUFx12f_ASAP7_75t_SL
set forward_clock_buffer BUFx16f_ASAP7_75t_SL          ;# drives clk_half_out
set cts_setup_margin 10
set cts_hold_margin 15

# ROUTING
set route_adjustment 0.25
set route_setup_margin 5
set route_hold_margin 10
set route_time_limit 3600                ;# seconds of detailed routing before it stops with markers left
set pin_keepout_inside 0.300            ;# M5 blockage over the memory pin edges, in um
set pin_keepout_outside 0.200
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
# Hold margins on extracted wires. The flow read shift hold at the rx inputs
# up to 6.3 ps better than sign-off, which times the ports from its own
# budgets, and func hold within 0.4 ps (run r14).
set eco_hold_margin {shift 12 func 5}
set scan_clock_buffer BUFx4f_ASAP7_75t_SL
set scan_clock_source_buffer BUFx16f_ASAP7_75t_SL
set scan_clock_tolerance 10             ;# ps, shift latency of a domain under the latest one
set scan_clock_max_stages 40
# The receive trees came out 40 to 55 ps later against clk_core after routing
# than at this stage, with their buffer memories' write clocks 40 ps behind
# their registers, and reached 372 ps in shift (run r16). Their chains stop
# 40 ps short of the clk_core tree.
set scan_clock_lead {rx0 40 rx1 40}
set scan_hold_margin 20
set scan_split_buffer BUFx2_ASAP7_75t_R        ;# puts a stitch that misses hold on a branch of its own

# SPARE CELLS
# Each line of the mix is a kind, its cell, its count in every cluster and
# the tie of its inputs.
set spare_reach 25.0                    ;# um along the wires from any standard cell to the nearest cluster
set spare_margin 1.0                    ;# um of the reach left for a cluster's move to free sites
set spare_spread 5.0                    ;# um from the middle of a cluster to any of its cells
set spare_mix {
    inv    INVx2_ASAP7_75t_SL    2 lo
    buf    BUFx4f_ASAP7_75t_SL   1 lo
    delay  BUFx2_ASAP7_75t_R     2 lo
    nand2  NAND2x1_ASAP7_75t_L   2 hi
    nor2   NOR2x1_ASAP7_75t_L    2 lo
    aoi22  AOI22x1_ASAP7_75t_L   1 lo
    oai22  OAI22x1_ASAP7_75t_L   1 hi
    xor2   XOR2x2_ASAP7_75t_L    1 lo
    mux2   AO22x1_ASAP7_75t_L    1 lo
    flop   SDFHx1_ASAP7_75t_R    1 lo
}
set spare_ties {lo TIELOx1_ASAP7_75t_R hi TIEHIx1_ASAP7_75t_R}
