proc fail {message} {
  puts "FAIL slvt_share: $message"
  exit 1
}

if {[info exists ::env(ODB)]} {
  if {![file exists $::env(ODB)]} {
    fail "no database $::env(ODB)"
  }
  if {[catch {read_db $::env(ODB)} message]} {
    fail "cannot read $::env(ODB): $message"
  }
  set source $::env(ODB)
} elseif {[info exists ::env(NETLIST)]} {
  if {![file exists $::env(NETLIST)]} {
    fail "no netlist $::env(NETLIST)"
  }
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x64.lef
  if {[catch {read_verilog $::env(NETLIST); link_design rmt} message]} {
    fail "cannot read $::env(NETLIST): $message"
  }
  set source $::env(NETLIST)
} else {
  fail "set ODB or NETLIST"
}

# every standard cell but taps, fill and decap
set counts {L 0 R 0 SL 0}
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + $other}]
if {$total == 0} {
  fail "no standard cells in $source"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells, LVT %d, RVT %d, SLVT %d, other %d" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other]
if {$share > 32.0} {
  fail [format "SLVT %.2f%% of cells, above 32%%" $share]
}
puts [format "PASS slvt_share: SLVT %.2f%% of cells (limit 32%%)" $share]
