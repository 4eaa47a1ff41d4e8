[tasks]
checks
start_word

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal dmu_clock_gate_latch.v
read_slang --keep-hierarchy --extern-modules --top dmu_rx_link dmu_pkg.sv dmu_rx_link.sv dmu_crc32.sv dmu_elastic_buffer.sv dmu_sram_2p_64x64.sv dmu_sync.sv fakeregfile_64x64.sv rx_link_first_word.sv
hierarchy -top dmu_rx_link
proc
start_word: chformal -remove dmu_rx_link
setattr -mod -set keep_hierarchy 1 dmu_elastic_buffer$*
flatten
expose -evert dmu_rx_link/t:dmu_elastic_buffer$*
hierarchy -top dmu_rx_link
prep -top dmu_rx_link

[files]
RTL/dmu_pkg.sv
RTL/dmu_rx_link.sv
RTL/dmu_crc32.sv
RTL/dmu_elastic_buffer.sv
RTL/dmu_sram_2p_64x64.sv
RTL/dmu_sync.sv
tb/macros/fakeregfile_64x64.sv
formal/dmu_clock_gate_latch.v
formal/rx_link_first_word.sv
