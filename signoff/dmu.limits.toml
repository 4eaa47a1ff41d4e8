kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 4.0       # single-port, the outstanding-request table
macro_mw.fakeregfile_128x64 = 3.0   # 1R1W
macro_mw.fakeregfile_64x64 = 3.0    # 1R1W

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_half_out"
modes = ["func"]
period_ns = 2.0                     # forwarded clk_half, the reference of the local port
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_rx0", "clk_rx1"]
modes = ["func"]
period_ns = 0.9999                  # 1.0 GHz plus 100 ppm
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.600]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS

[[timing.port]]
name = ["tx0_*", "tx1_*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["rx0_*", "rx1_*"]
modes = ["func"]
input_ns = [0.35, 0.35]
against = "pin"                     # source-synchronous with the recovered clock

[[timing.port]]
name = "lp_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "pin"                     # the router times the local port from clk_half_out

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]               # 40% of the shift period
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS

[[goal]]
figure = "bench_accept_permille"    # accesses accepted per 1000 clk_half cycles of offered load
min = 1000

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 376.056 x 97.200 um, 52% at floorplan
max = 36553
