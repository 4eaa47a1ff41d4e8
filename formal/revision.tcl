yosys -import

set out $::env(REVISION_OUT)

# Scan enable is 0 in functional mode, so every route word gate opens on its
# enable alone and ungate.py can turn it into a register enable.
proc elaborate {side files} {
  global out
  read_slang --ignore-assertions --ignore-initial --top dmu_config {*}$files formal/dmu_clock_gate.sv
  hierarchy -top dmu_config
  procs
  flatten
  hierarchy -top dmu_config
  delete -port dmu_config/w:scan_en
  yosys cd dmu_config
  connect -set scan_en 1'b0
  yosys cd ..

  # Release 5.1 runs a write again after a core reset while the ring holds
  # its handshake open. The replay register is held at 0 here, so the proof
  # compares everything else, and the bench's ring_reset_write run checks the
  # replay.
  if {$side eq "gate"} {
    delete -port dmu_config/w:stage_open
    delete dmu_config/w:redo_q %ci1 dmu_config/t:\$dff %i
    yosys cd dmu_config
    connect -set stage_open 1'b0
    connect -set redo_q 1'b0
    yosys cd ..
  }
  opt_expr
  dffunmap
  opt_clean
  setundef -zero
  select dmu_config
  write_rtlil -selected $out/${side}_gated.il
  select -clear
  design -reset
  exec -- python3 formal/ungate.py $out/${side}_gated.il $out/${side}_flat.il
  read_rtlil $out/${side}_flat.il
  opt_dff
  opt_clean
  write_rtlil $out/${side}.il
  design -reset
}

# VALUE AT 0xFF
# The read word for an address register of 0xFF, whatever the stored state.
# A failure is recorded and the miter is still built, so that a bad input
# shows in both checks.
read_slang --ignore-assertions --ignore-initial --top dmu_config {*}$::env(GATE_FILES) formal/dmu_clock_gate.sv
hierarchy -top dmu_config
procs
flatten
delete t:dmu_clock_gate
tee -q -o $out/value.log sat -seq 1 -set addr_q 8'hFF -prove read_word 32'h$::env(REVISION_VALUE) -show read_word
set handle [open $out/value.log]
set value [expr {[string match "*no model found: SUCCESS*" [read $handle]] ? "PASS" : "FAIL"}]
close $handle
set handle [open $out/value w]
puts $handle $value
close $handle
design -reset

# MITER
elaborate gold $::env(GOLD_FILES)
elaborate gate $::env(GATE_FILES)
read_rtlil $out/gold.il
yosys rename dmu_config gold
read_rtlil $out/gate.il
yosys rename dmu_config gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
stat
write_rtlil $out/miter.il
