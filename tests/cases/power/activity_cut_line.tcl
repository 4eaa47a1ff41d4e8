set "::so::activity(clk_core)" {2e+09 0.5}
set "::so::activity(clk_half_out)" {1e+09 0.5}
set "::so::activity(clk_rx0)" {2.0002e+09 0.5}
set "::so::activity(clk_rx1)" {1.9998e+09 0.5}
set "::so::activity(clk_ring)" {1e+08 0.5}
set "::so::activity(scan_clk)" {0 0}
set "::so::activity(u_core.u_ost.g_bank\[0\].u_word_a.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_core.u_ost.g_bank\[0\].u_word_a.u_macro.ce_in)" {2e+08 0.18}
set "::so::activity(u_core.u_ost.g_bank\[0\].u_word_a.u_macro.we_in)" {1.8e+08 0.09}
set "::so::activity(u_core.u_rob.done\[3\]\$_DFFE_PP_.CLK)" {2e+09 0.5}
set "::so::activity(u_core.u_rob.done\[3\]\$_DFFE_PP_.D)" {0 0}
set "::so::activity(u_core.u_rob.done\[3\]\$_DFFE_PP_.QN)" {0 1}
set "::so::activity(u_core.u_rob.done\[4\]\$_DFFE_PP_.CLK)" {2e+09 0.5}
set "::so::activity(u_core.u_rob.done\[4\]\$_DFFE_PP_.D)" {4e+06 0.2}
set "::so::activity(u_core.u_rob.done\[4\]\$_DFFE_PP_.QN)" {4e+06 0.8}
set "::so::activity(clkbuf_0_clk_core.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk_core.Y)" {2e+09 0.5}
set "::so::activity(_000101_.Y)" {3e+07
set "::so::activity(hold17.A)" {1e+07 0.3}
set "::so::activity(spare_driver_9.A)" {5e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
