[tasks]
link_out
rob_bound rob
rob_spaced rob

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal dmu_clock_gate_latch.v
link_out: read_slang --extern-modules --top dmu_link_out dmu_pkg.sv dmu_link_out.sv dmu_fifo.sv link_out_turns.sv
rob_bound: read_slang --extern-modules --top dmu_rob dmu_pkg.sv dmu_rob.sv dmu_fifo.sv dmu_sram_2p_128x64.sv fakeregfile_128x64.sv rob_turns.sv
rob_spaced: read_slang --extern-modules -D SPACED --top dmu_rob dmu_pkg.sv dmu_rob.sv dmu_fifo.sv dmu_sram_2p_128x64.sv fakeregfile_128x64.sv rob_turns.sv
chformal -remove a:src=dmu_*
link_out: prep -top dmu_link_out
rob: prep -top dmu_rob

[files]
RTL/dmu_pkg.sv
RTL/dmu_link_out.sv
RTL/dmu_rob.sv
RTL/dmu_fifo.sv
RTL/dmu_sram_2p_128x64.sv
tb/macros/fakeregfile_128x64.sv
formal/dmu_clock_gate_latch.v
formal/link_out_turns.sv
formal/rob_turns.sv
