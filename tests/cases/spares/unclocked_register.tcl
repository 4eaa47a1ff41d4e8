# A functional register loses its clock beside the spare flops, whose tied
# clocks the constraint check lets through. The check must still fail.
source flow/load.tcl
source $flow_dir/checks.tcl
read_db $::env(STAGE_DB)
set flop [[ord::get_db_block] findInst {u_ring.addr_q[6]$_DFFE_PP_}]
[$flop findITerm CLK] disconnect
read_sdc_strict constraints/dmu_func.sdc
check_constraints
