set divider_output u_reset.u_divider.u_clk_div_buf/Y

# PERIODS
# Release 3.0's speed grade: clk_core at 1.125 GHz, the word clock of a
# 36 Gb/s lane pair; the recovered clocks at their fast end (+100 ppm).
set core_period 888.9
set rx_period 888.8
set half_period [expr {2 * $core_period}]

# CLK_CORE
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# CLK_HALF
# Created on the buffer after the divider flop, because a clock on the flop's
# own output stops the tree builder.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 [get_pins $divider_output]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -hold 10 [get_clocks clk_half]

# CLK_HALF_OUT
# Forwarded clk_half. The router times the local port from this pin.
create_generated_clock -name clk_half_out -source [get_pins $divider_output] -master_clock clk_half \
    -divide_by 1 [get_ports clk_half_out]
set_clock_uncertainty -setup 60 [get_clocks clk_half_out]
set_clock_uncertainty -hold 10 [get_clocks clk_half_out]

# CLK_RX0, CLK_RX1
create_clock -name clk_rx0 -period $rx_period [get_ports clk_rx0]
create_clock -name clk_rx1 -period $rx_period [get_ports clk_rx1]
set_clock_uncertainty -setup 30 [get_clocks {clk_rx0 clk_rx1}]
set_clock_uncertainty -hold 10 [get_clocks {clk_rx0 clk_rx1}]

# CLK_RING
create_clock -name clk_ring -period 20000 [get_ports clk_ring]
set_clock_uncertainty -setup 600 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# MODE
# Functional mode: every root mux selects its own clock.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

source constraints/dmu_common.sdc
source /opt/signoff/sdc.tcl

# CLK_HALF_OUT PIN
# The forwarded clock is the data at its own pin. Each of its edges is
# compared with the next edge of clk_half at the registers' mean arrival, so
# the delays are taken one period back, and the pin must lie within the
# domain's skew of 80 ps of the registers either way.
set half_clock [at_mean_arrival clk_half]
set half_out_max [expr {$half_period - 80}]
set_output_delay {*}$half_clock -rise -max $half_out_max [get_ports clk_half_out]
set_output_delay {*}$half_clock -rise -min 80 [get_ports clk_half_out]
set_output_delay {*}$half_clock -clock_fall -fall -max $half_out_max -add_delay [get_ports clk_half_out]
set_output_delay {*}$half_clock -clock_fall -fall -min 80 -add_delay [get_ports clk_half_out]

# LOCAL PORT
set local_inputs [get_ports {lp_req_valid lp_req_data[*] lp_rsp_ready}]
set local_outputs [get_ports {lp_req_ready lp_rsp_valid lp_rsp_data[*] lp_rsp_requester[*] lp_rsp_status[*] lp_adv_valid lp_adv_cycle[*]}]
set_input_delay -clock clk_half_out -max 1000 $local_inputs
set_input_delay -clock clk_half_out -min 0 $local_inputs
set_output_delay -clock clk_half_out -max 1000 $local_outputs
set_output_delay -clock clk_half_out -min 0 $local_outputs

# LINK TX
set core_clock [at_mean_arrival clk_core]
set tx_outputs [get_ports {tx0_data[*] tx0_valid tx0_sof tx1_data[*] tx1_valid tx1_sof}]
set_output_delay {*}$core_clock -max 350 $tx_outputs
set_output_delay {*}$core_clock -min 0 $tx_outputs

# LINK RX
foreach link {0 1} {
    set rx_inputs [get_ports [list rx${link}_data[*] rx${link}_valid rx${link}_sof]]
    set_input_delay -clock clk_rx$link -max 350 $rx_inputs
    set_input_delay -clock clk_rx$link -min 350 $rx_inputs
}

# RING
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 9000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_clock -max 9000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# RESETS
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_rx0 0 [get_ports rst_rx0_n]
set_input_delay -clock clk_rx1 0 [get_ports rst_rx1_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
# The raw resets are asynchronous and reach only their synchronisers. Each
# is bounded to 1 ns from the pin, and has no hold check because the second
# stage absorbs any arrival.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_ring_n}]

# CROSSINGS
# clk_rx0 and clk_rx1 are recovered by the PHYs and asynchronous to clk_core.
# Their Gray pointers and reset handshakes cross through two-flop
# synchronisers, bounded to one receive period so that the bits of a pointer
# land in the same capture cycle. Hold is not checked across them.
foreach link {0 1} {
    set_max_delay $rx_period -ignore_clock_latency -from [get_clocks clk_rx$link] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_rx$link] -to [get_clocks clk_core]
    set_max_delay $rx_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx$link]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx$link]
}

# clk_ring is asynchronous. The staged ring request and its acknowledge cross
# through synchronisers and qualify data that stays stable meanwhile, so one
# clk_core period bounds every bit alike. Hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# SCAN PORTS
# The chains also run from and to the scan ports in functional mode, where
# they carry nothing. They are timed against clk_core with the 40% share of
# shift, so that every endpoint keeps a constraint. Chains that end in
# another domain are bounded by that crossing's limit.
set_input_delay {*}$core_clock -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
