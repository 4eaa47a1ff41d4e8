# simulation: Poppy in four states; the layout netlist runs without its
# timing blocks, from unknown state
FOUR_STATE_SIM = poppy sim --top four_state_tb -f
SCAN_SIM = poppy sim --top scan_tb -nospecify -f

# layout and timing reads: laypnr runs the scripts as OpenROAD Tcl
CHECK_LAYOUT = laypnr -exit

# the bench in four states, and a random start of the unit's registers for a seed
BENCH_SIM = poppy sim --top dmu_tb --threads 4 --build-threads 4 -f
DRAIN_SIM = poppy sim --top dmu_drain_tb --threads 4 --build-threads 4 -f
random_start = --two-state-module dmu --two-state=random:$(1)

# the bench ended at the first error, so that its own last line reports an error of the
# RTL's checks
BENCH_SIM_FIRST_ERROR = poppy sim --top dmu_tb --threads 4 --build-threads 4 --stop-after-errors 1 -f
