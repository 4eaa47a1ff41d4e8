yosys -import

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return $default
}

set top [setting FORMAL_TOP]
set out [setting FORMAL_OUT]
set parameters [setting FORMAL_PARAMS]
set cuts [setting FORMAL_CUT]
set qualified [setting FORMAL_QUALIFY]

# Assertions of the units and init values are left out of both copies, so
# that the miter starts from one state and checks only its outputs.
proc elaborate {side files masks} {
  global top out parameters cuts qualified
  read_slang --keep-hierarchy --ignore-assertions --ignore-initial --top $top {*}$parameters {*}$files
  hierarchy -top $top
  procs
  foreach module $cuts {
    setattr -mod -set keep_hierarchy 1 $module $module\$*
  }
  flatten
  hierarchy -top $top

  # A cut block is proved on its own. Its inputs become outputs of the
  # unit, which are compared, and its outputs become inputs of both copies.
  foreach module $cuts {
    expose -evert $top/t:$module $top/t:$module\$*
  }
  if {[llength $cuts] > 0} {
    delete -port $top/w:*.test_enable
  }
  hierarchy -top $top
  memory -nomap
  memory_map
  opt_clean

  # Scan enable is 0 in functional mode, so every gate opens on its enable alone.
  if {[lsearch -glob $files *formal/dmu_clock_gate*.sv] >= 0} {
    delete -port $top/w:test_enable
    yosys cd $top
    connect -set test_enable 1'b0
    yosys cd ..
    opt_expr
  }

  # A unit whose gates all stand in blocks cut out keeps none of its own.
  set gated [expr {[lsearch -glob $files *formal/dmu_clock_gate.sv] >= 0}]
  if {$gated && [llength $cuts] > 0} {
    select -write $out/${side}_gates.txt $top/t:dmu_clock_gate
    set handle [open $out/${side}_gates.txt]
    set gated [expr {[string length [string trim [read $handle]]] > 0}]
    close $handle
  }
  if {$gated} {
    dffunmap
    opt_clean
    setundef -zero
    select $top
    write_rtlil -selected $out/${side}_gated.il
    select -clear
    exec -- python3 formal/ungate.py $out/${side}_gated.il $out/${side}_flat.il
  } else {
    setundef -zero
    write_rtlil $out/${side}_flat.il
  }
  design -reset

  # Hold multiplexers go back into register enables, so that a masked
  # register keeps reading its own value.
  read_rtlil $out/${side}_flat.il
  opt_dff
  opt_clean
  write_rtlil $out/${side}_flat.il
  design -reset

  # An output that its user reads only with its valid bit is compared only
  # while that bit is set.
  exec -- python3 formal/qualify.py $out/${side}_flat.il $out/${side}.il {*}$qualified {*}[lmap mask $masks {string cat mask= $mask}]
}

elaborate gold [setting GOLD_FILES] [setting GOLD_MASK]
elaborate gate [setting GATE_FILES] [setting GATE_MASK]

# MITER
read_rtlil $out/gold.il
renames -top gold
read_rtlil $out/gate.il
renames $top gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
stat
write_rtlil $out/miter.il
