#!/bin/sh
set -e
netlist=$1
synth=$2
work=$3

rm -rf "$work"
mkdir -p "$work/in"
# eqcheck refuses paths through a link and inputs in its working folder.
work=$(realpath "$work")
cp "$netlist" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$(realpath "$synth")/stages" "$work/in/stages"

libs=""
for flavor in LVT RVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        case $group in INVBUF) stamp=220122 ;; *) stamp=211120 ;; esac
        libs="$libs $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_${stamp}.lib.gz"
    done
    libs="$libs $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib"
done
for macro in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do
    libs="$libs $PLATFORM_DIR/lib/NLDM/$macro.lib"
done

lib_args=""
lib_list=""
for lib in $libs; do
    lib_args="$lib_args --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

sources="rtl/dmu_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/dmu_pkg.sv$' | sort)"
gatesyn ref --top dmu $lib_args --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# The successor's three send slots have two-bit pointers, and a pointer at
# 3, which neither the reset nor the ring ever sets, reads an x in
# the RTL. Synthesis fills such an x as it likes, so the golden's x may take
# any value.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dmu'
verilog_design2_top: 'dmu'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_rx0', 'clk_rx1', 'clk_ring', 'scan_clk']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
