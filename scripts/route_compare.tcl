yosys -import

# The module under check against release 2.0's route table, renamed
# dmu_route_previous. Every register is matched by name, so the proof covers
# all 40 bits of every bound and the priority select behind the compare.
read_slang --top dmu_route_previous --top dmu_route rtl/dmu_pkg.sv $::env(ROUTE_PREVIOUS) $::env(ROUTE_CHECKED)
yosys proc
opt_clean
equiv_make dmu_route_previous dmu_route equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
