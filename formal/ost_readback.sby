[tasks]
prove
cover
bmc

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 16
bmc: mode bmc
bmc: depth 30
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal dmu_clock_gate_latch.v clock_toggle.v
prove: read_slang --top ost_readback dmu_pkg.sv dmu_ost.sv dmu_sram_sp_256x64.sv fakeram_256x64_row.sv ost_readback.sv ost_organization.sv
cover: read_slang --top ost_readback dmu_pkg.sv dmu_ost.sv dmu_sram_sp_256x64.sv fakeram_256x64_row.sv ost_readback.sv
bmc: read_slang --top ost_readback dmu_pkg.sv dmu_ost.sv dmu_sram_sp_256x64.sv fakeram_256x64_row.sv ost_readback.sv
chformal -remove a:src=dmu_*
prep -top ost_readback

[files]
RTL/dmu_pkg.sv
RTL/dmu_ost.sv
RTL/dmu_sram_sp_256x64.sv
formal/dmu_clock_gate_latch.v
formal/clock_toggle.v
formal/fakeram_256x64_row.sv
formal/ost_readback.sv
formal/ost_organization.sv
