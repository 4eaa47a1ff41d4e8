[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil miter.il
read_verilog -formal -sv revision_env.sv
hierarchy -top revision_env
flatten
setundef -init -zero
prep -top revision_env

[files]
miter.il
formal/revision_env.sv
