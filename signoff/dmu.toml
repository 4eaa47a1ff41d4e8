include = "signoff/dmu.limits.toml"
design = "design.json"
# An older netlist's shift-mode constraint audit ran past the default time-out
# while the other checks shared the machine. On the r20 layout the whole run
# took 31 minutes at six jobs, the func audit 12.7 and the shift audit 10.5.
patience = 2

[vars]
layout = "build/flow"                 # release 5.2's layout
base = "build/base40"                 # release 4.0, rebuilt from its commit
synth = "build/flow/synth/dmu.v"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

# DROP-IN DERIVATIVE
# Release 5.0 moves the outstanding-request table into four 256-word
# memories on release 4.0's outline, and release 5.1 corrects its RTL on a
# new layout inside the same outline. Release 4.0 kept release 1.0's ports
# and their order along each edge on its own outline.

[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "releases 5.0 and 5.1 replace release 4.0 in the chip's floorplan, which places release 4.0's abstract, so ports, pin shapes, their order and the outline stay; the cells and the floorplan inside are new"

[[goal]]
figure = "die_area_um2"
max = 30000

# SPEED GRADE
# Release 3.0 runs clk_core at 1.125 GHz, the word clock of a 36 Gb/s lane
# pair. The locked limits keep the longest periods of releases 1.x and 2.0.

[[goal]]
figure = "period_ns"
max = 0.8889

# POWER
# The clock gates of release 2.0 brought workload power at TT well below
# release 1.1's 156.9 mW. The goal is measured at the speed grade above.

[[goal]]
figure = "power_mw"
max = 125

# RUNS BEYOND TWELVE
# The bench check takes at most twelve runs. The bank-load, scan shift and
# chain rate runs also run here for coverage and mutants. The ring reset write
# run takes about 30 s in Verilator, more than the bench's time for all runs
# together, so make alone runs it. Make runs all four whole, in CI and in make
# signoff.

[[extra_bench]]
top = "dmu_tb"
files = ["tb/dmu_tb_pkg.sv", "tb/dmu_ref_model.sv", "tb/dmu_remote.sv", "tb/dmu_ring_master.sv", "tb/dmu_tb.sv"]
plusargs = ["+test=bank_load", "+test=scan_shift", "+test=chain_rate"]

# The bench runs at 1.0 ns by default. The power workload runs at the
# signed-off period.

[power]
workload = "test=workload +period_ns=0.8889"

# HAND-OFF VIEWS
# The committed abstract, timing models and constraints equal those that
# make handoff writes from this layout.

[[rebuilt]]
committed = "views/dmu.lef"
built = "$layout/handoff/dmu.lef"

[[rebuilt]]
committed = "views/dmu_*.lib"
built = "$layout/handoff/dmu_*.lib"

[[rebuilt]]
committed = "views/dmu_*.sdc"
built = "$layout/handoff/dmu_*.sdc"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmu_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Release 4.0's OST memory, which the frozen start still holds, so that
# the start layout can be read.
[[macro]]
name = "fakeram7_128x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# PORTS OUTSIDE THEIR MODE
# The stitched chains run to the scan ports in func too, and the functional
# ports meet scan_clk flops in shift. Each gets a share of the other mode's period.

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["lp_*", "tx0_*", "tx1_*", "rx0_*", "rx1_*", "ring_*", "clk_half_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its own domain by a reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["g_link[*].u_rx_link.u_buffer.rx_reset_request"]
modes = ["func"]
reason = "the link reset, seen by the elastic buffer's clk_core side through a synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_rx_link.u_buffer.write_gray", "g_link[*].u_rx_link.u_buffer.read_gray"]
modes = ["func"]
reason = "elastic buffer pointers in Gray code, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_rx_link.u_buffer.read_reset", "g_link[*].u_rx_link.u_buffer.write_cleared", "g_link[*].u_rx_link.u_buffer.overflow_toggle"]
modes = ["func"]
reason = "elastic buffer reset handshake levels and the overflow toggle, each a single bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_q", "u_ring.open_q", "u_ring.active_q", "u_config.ack_q", "u_reset.core_rst_q"]
modes = ["func"]
reason = "ring request and acknowledge of the four-phase handshake, the ring's open-handshake flag, the ring's reset state and the core's reset state, each a single level"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_q", "u_ring.addr_q", "u_ring.data_q"]
to = ["u_config.write_q", "u_config.addr_q", "u_config.data_q"]
modes = ["func"]
reason = "staged ring access, held stable from the request until the acknowledge, and taken by clk_core on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config.result_q"]
to = ["u_ring.result_q"]
modes = ["func"]
reason = "read result, held stable while the acknowledge is high, and taken by clk_ring on the synchronised acknowledge"
