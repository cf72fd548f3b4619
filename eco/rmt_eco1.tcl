source flow/corners.tcl

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# release 1.0's routed block with the sign-off's own parasitics
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/rmt_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
foreach {corner file} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$file.spef
}

# The session must time the start database as the sign-off did, or the repair below would chase other paths.
package require json
set figures [dict get [json::json2dict [read_file $::env(ECO_SIGNOFF_REPORT)]] figures]
set agreement_ps 3.0
# replace_cell and single-pin slack queries can leave required times stale (see the swap stage's record), so they are computed first
sta::find_requireds
foreach {check side scene figure} {setup max slow setup_slack_func_SS_ns hold min fast hold_slack_func_FF_ns} {
  set here [sta::worst_slack -scene $scene -$side]
  set there [expr {[dict get $figures $figure] * 1000.0}]
  puts [format "eco: start %s slack %.2f ps here, %.2f ps in the sign-off of release 1.0" $check $here $there]
  if {abs($here - $there) > $agreement_ps} {
    error [format "eco: start %s slack %.2f ps off the sign-off's, more than %.1f ps" $check [expr {$here - $there}] $agreement_ps]
  }
}

# placement, orientation and master of every instance, and the pins of every signal net
proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return [list $cells $pins]
}
lassign [snapshot] cells_before pins_before

# the router follows every change from here on
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Registers that synthesis of the patched RTL adds or drops, named as the database names them: a kept module's cells carry its instance path and a slash.
proc synthesized_registers {path} {
  set registers {}
  set prefix ""
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> module]} {
      set prefix [expr {[regexp {\$rmt\.(.*)$} $module -> path] ? "$path/" : ""}]
    } elseif {[regexp {^\s*(DFF\w+)\s+\\?(\S+)\s*\(} $line -> master name]} {
      lappend registers $prefix$name
    }
  }
  return $registers
}
set frozen_registers [synthesized_registers $::env(ECO_FROZEN_SYNTH)]
set patched_registers [synthesized_registers $::env(ECO_SYNTH)]
set added [lmap name $patched_registers {expr {$name in $frozen_registers ? [continue] : $name}}]
set dropped [lmap name $frozen_registers {expr {$name in $patched_registers ? [continue] : $name}}]
# A register that synthesis only names anew (its enable now folded into D, say) keeps its place and its name.
set renamed {}
foreach name $dropped {
  set base [lindex [split $name $] 0]
  foreach other $added {
    if {[lindex [split $other $] 0] eq $base} {
      dict set renamed $name $other
    }
  }
}
set added [lmap name $added {expr {$name in [dict values $renamed] ? [continue] : $name}}]
set dropped [lmap name $dropped {expr {[dict exists $renamed $name] ? [continue] : $name}}]
dict for {old new} $renamed {
  puts "eco: synthesis names $old anew as $new, which the layout keeps"
}
puts "eco: synthesis of the patched RTL adds [llength $added] registers and drops [llength $dropped] ([join $dropped {, }])"

# The database escapes the brackets of names that came from Verilog escaped identifiers, and its SPEF depends on that.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set dropped_in_db [lmap name $dropped {db_name $name}]

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  return [string match SDFH* [master $inst]]
}

# An input buffer is the first cell behind a block port.
proc is_port_buffer {inst} {
  set input [$inst findITerm A]
  return [expr {[string match BUF* [master $inst]] && $input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]}]
}

proc inverting {inst} {
  return [regexp {^(INV|NAND|NOR|AOI|OAI)} [master $inst]]
}

# Walks back from a net through buffers and inverters: {first other cell, inversions on the way}.
proc source_of {net} {
  set inversions 0
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match BUF* [master $inst]] && ![is_port_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* [master $inst]]} {
      set inversions [expr {1 - $inversions}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $inst $inversions]
    }
  }
  return [list "" $inversions]
}

set added_cells 0
proc new_inst {master name} {
  global block added_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  incr added_cells
  return $inst
}

set net_count 0
proc new_net {} {
  global block net_count
  return [odb::dbNet_create $block eco1_net_[incr net_count]]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc location_of {inst} {
  return [$inst getLocation]
}

# A load on the scan path: an SI pin, or a buffer of the shift path that leads only to SI pins or scan outputs.
proc on_scan_path {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [master $inst]]} {
    return 0
  }
  set net [[output_of $inst] getNet]
  set loads [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
  if {[llength $loads] + [llength [$net getBTerms]] == 0} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach load $loads {
    if {![on_scan_path $load]} {
      return 0
    }
  }
  return 1
}

proc scan_loads {net} {
  return [lmap iterm [$net getITerms] {expr {![$iterm isOutputSignal] && [on_scan_path $iterm] ? $iterm : [continue]}}]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# --- pin registers
# Each port's new register takes the next value of the frozen register behind the port, cleared by the early reset, and an inverter after it drives the port's own buffer.
set ports {}
foreach n {0 1 2 3} {
  lappend ports chk${n}_ready "g_port\[$n\].u_port.chk_ready" core
  lappend ports vrd${n}_valid "g_port\[$n\].u_port.vrd_valid" core
}
lappend ports cmd_ready u_engine/cmd_ready core
lappend ports cmd_rsp_valid u_engine/cmd_rsp_valid core
lappend ports miss_valid u_walker_if/miss_valid core
lappend ports fill_ready u_walker_if/fill_ready core
for {set n 0} {$n < 24} {incr n} {
  lappend ports "fab_req_valid\[$n\]" "u_fabric_if.fab_req_valid\[$n\]" core
}
lappend ports apb_ready u_apb.apb_ready apb

# each pin register by the name that synthesis gives it, its base and a suffix after $
proc synthesized_name {base} {
  global added
  foreach name $added {
    if {[string first "$base\$" $name] == 0} {
      return $name
    }
  }
  error "eco: synthesis of the patched RTL adds no register $base"
}
set ports [concat {*}[lmap {port base domain} $ports {list $port [synthesized_name $base] $domain}]]

set expected [list {*}[lmap {port name domain} $ports {set name}] u_reset_core.g_early.rst_n_held\$_DFF_P_ u_reset_apb.g_early.rst_n_held\$_DFF_P_]
if {[lsort $expected] ne [lsort $added]} {
  error "eco: synthesis added [lsort $added], the ECO places [lsort $expected]"
}
# --- the frozen register and gate behind each port, and the setup slack at the register's input, read before any edit
set traced {}
foreach {port name domain} $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  # the AND of register and reset, behind the port's buffers
  lassign [source_of [$bterm getNet]] gate inversions
  if {$gate eq "" || $inversions != 0} {
    error "eco: $port is not driven by a gate through buffers"
  }
  set frozen ""
  set reset_input ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [source_of [$iterm getNet]] source polarity
    if {$source ne "" && [is_register $source]} {
      set frozen $source
      set register_polarity [expr {$polarity ^ [inverting $gate]}]
    } else {
      set reset_input $iterm
    }
  }
  if {$frozen eq "" || $reset_input eq ""} {
    error "eco: $port: no register and reset at [$gate getName]"
  }
  # Synthesis maps each register to a flop with QN only and feeds it the next value, so the port must invert QN.
  if {!$register_polarity} {
    error "eco: $port: [$frozen getName] reaches the port without inversion"
  }
  set slack [get_property [get_pins "[$frozen getName]/D"] slack_max]
  dict set traced $port [list $gate $frozen $slack "[$gate getName]/[[$reset_input getMTerm] getName]" $domain]
}

# Whether each synchronizer's last stage is high in reset, by logic simulation in functional mode: the stage is set to 1
# and the reset input of a port's gate is read, which is the domain reset where the gate inverts it and its inverse where not.
set stage_in_reset {}
foreach {domain synchronizer} {core u_reset_core apb u_reset_apb} {
  set port [lindex [lmap {port name port_domain} $ports {expr {$port_domain eq $domain ? $port : [continue]}}] 0]
  lassign [dict get $traced $port] gate frozen slack reset_pin
  set stage [get_pins "$synchronizer.u_sync.q\$_DFF_P_/QN"]
  set values {}
  foreach value {0 1} {
    set_case_analysis $value $stage
    lappend values [sta::pin_sim_logic_value [get_pins $reset_pin]]
  }
  unset_case_analysis $stage
  if {[lsort $values] ne {0 1}} {
    error "eco: $reset_pin reads $values with the stage of $synchronizer at 0 and 1"
  }
  set reset_when_high [expr {[inverting $gate] ? [lindex $values 1] : 1 - [lindex $values 1]}]
  dict set stage_in_reset $domain $reset_when_high
  puts "eco: $synchronizer: the last stage is [expr {$reset_when_high ? {high} : {low}}] in reset ($reset_pin reads $values)"
}

# --- reset: one more flop behind each synchronizer whose domain has pin registers
# Each new flop sits in its synchronizer's scan chain, right after the synchronizer's last stage, on the same clock net. Every load of that stage moves to the new flop, which repeats the stage one edge later, so the domain's reset comes one edge later and the stage's own output, active low, is the domain's reset of the next cycle.
set early_bar {}
foreach {domain synchronizer} {core u_reset_core apb u_reset_apb} {
  set last [$block findInst "$synchronizer.u_sync.q\$_DFF_P_"]
  set name "$synchronizer.g_early.rst_n_held\$_DFF_P_"
  if {$last eq "NULL" || $name ni $added} {
    error "eco: no synchronizer $synchronizer, or synthesis did not add $name"
  }
  set held [new_inst [master $last] [db_name $name]]
  set invert [new_inst INVx1_ASAP7_75t_L "$synchronizer.eco1_held_d"]
  lassign [location_of $last] x y
  place_at $held $x $y
  place_at $invert $x $y
  set stage [[$last findITerm QN] getNet]
  set held_out [new_net]
  set loads [lmap iterm [$stage getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  move_loads $loads $held_out
  [$held findITerm QN] connect $held_out
  [$invert findITerm A] connect $stage
  set held_d [new_net]
  [$invert findITerm Y] connect $held_d
  [$held findITerm D] connect $held_d
  # the scan input takes the inverted stage too, so that the chain keeps its polarity and each scan_out still repeats its scan_in
  [$held findITerm SI] connect $held_d
  foreach pin {CLK SE} {
    [$held findITerm $pin] connect [[$last findITerm $pin] getNet]
  }
  # the early reset, active low, reaches every pin register of the domain through a driver of its own, which the repair below builds into a tree
  set early [new_inst [expr {[dict get $stage_in_reset $domain] ? "INVx4_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}] "$synchronizer.eco1_early"]
  place_at $early $x $y
  [$early findITerm A] connect $stage
  set early_net [new_net]
  [$early findITerm Y] connect $early_net
  dict set early_bar $domain $early_net
  puts "eco: $name after $synchronizer.u_sync.q, [llength $loads] loads moved to it"
}

set removed_cells 0
set removed_names {}
proc remove_dead {inst} {
  global removed_cells removed_names
  if {[is_register $inst] || [[$inst getMaster] isBlock]} return
  set output [output_of $inst]
  if {$output ne "" && [$output getNet] ne "NULL"} {
    set net [$output getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
  }
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  if {$output ne "" && [$output getNet] ne "NULL"} {
    set dangling [$output getNet]
  }
  puts "eco: [$inst getName] ([master $inst]) has no load left and is removed"
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  incr removed_cells
  if {[info exists dangling]} {
    odb::dbNet_destroy $dangling
  }
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne ""} {
      remove_dead [$driver getInst]
    }
  }
}

proc remove_register {inst} {
  global removed_cells removed_names
  puts "eco: [$inst getName] ([master $inst]) is dropped by synthesis of the patched RTL and is removed"
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  incr removed_cells
}

# The clock tree's source of a clock net: the first cell behind it that is not a buffer (a clock gate, say), or the port.
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {![dict exists $clock_roots $name]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set root [lmap bterm [$net getBTerms] {$bterm getName}]
    } elseif {[string match BUF* [master [$driver getInst]]]} {
      set root [clock_root [[[$driver getInst] findITerm A] getNet]]
    } else {
      set root [[$driver getInst] getName]
    }
    dict set clock_roots $name $root
  }
  return [dict get $clock_roots $name]
}

# whether a register's input comes from an input port through buffers alone
proc input_port_register {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [master [$driver getInst]]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# late clock arrival at a register, at the slow corner
proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# A pin register follows, in its scan chain, the nearest register on the same ungated clock that is clocked within
# 12 ps of the mean of the input port registers (those behind buffers alone), and takes that register's clock leaf
# and scan enable, so that it is clocked like the port registers, which the sign-off holds to a common arrival. In
# trial run T5 pin registers on their frozen register's leaf, up to 139 um away, reached 189 ps of clock slew at TT
# (60 allowed) and 59 ps of port skew at SS (44.5 allowed); in T6, on the leaf of the nearest register of any kind,
# 65 ps of port skew.
set registers {}
set port_arrivals {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [regexp {u_sync|rst_n_held} [$inst getName]] || [$inst getName] in $dropped_in_db} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  set root [clock_root $clock]
  set arrival [clock_arrival $inst]
  lappend registers [list $inst $root $arrival]
  if {[input_port_register $inst]} {
    dict lappend port_arrivals $root $arrival
  }
}
set port_means {}
dict for {root values} $port_arrivals {
  dict set port_means $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "eco: %d input port registers on %s, clocked at %.1f ps on average at SS" [llength $values] $root [dict get $port_means $root]]
}
set leaders {}
foreach item $registers {
  lassign $item inst root arrival
  # a clock with no input port register behind buffers alone (the APB clock) takes any register of its own
  if {![dict exists $port_means $root] || abs($arrival - [dict get $port_means $root]) <= 12.0} {
    lappend leaders [list {*}[location_of $inst] $inst $root]
  }
}
puts "eco: [llength $leaders] registers to follow"
set led {}
proc nearest_leader {x y root} {
  global leaders led
  set best ""
  foreach item $leaders {
    lassign $item ix iy inst item_root
    if {$item_root ne $root || [dict exists $led [$inst getName]]} continue
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    # a chain's last register, whose output reaches scan_out through an inverter, is passed over
    if {($best eq "" || $distance < $best_distance) && [llength [scan_loads [[$inst findITerm QN] getNet]]] == 1} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan register on clock $root"
  }
  dict set led [$best getName] 1
  return $best
}

# A pin register's leader is sought near the point between its frozen register and its pin that the setup slack at
# the frozen register's input allows, since the pin register's input is that register's input plus a gate and the
# wire between them. In trial run T1, with every pin register at its pin,
# a gate and four buffers over 184 um cost 150 ps at SS (0.8 ps a micron), and chk0_ready missed setup by 53 ps.
set wire_ps_per_um 1.0
set gate_reserve_ps 60.0
set pin_registers {}
foreach {port name domain} $ports {
  set bterm [$block findBTerm $port]
  lassign [dict get $traced $port] gate frozen slack

  # D = AND(next value of the frozen register, early reset low), and the port's value is QN inverted, as synthesis maps it
  set register [new_inst [master $frozen] [db_name $name]]
  set gate_d [new_inst AND2x2_ASAP7_75t_L "[$frozen getName].eco1_d"]
  set invert_q [new_inst INVx2_ASAP7_75t_L "[$frozen getName].eco1_q"]
  place_at $gate_d {*}[location_of $frozen]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [location_of $frozen] rx ry
  set distance [dbu [expr {abs($px - $rx) + abs($py - $ry)}]]
  set reach [expr {max(0.0, ($slack - $gate_reserve_ps) / $wire_ps_per_um)}]
  set share [expr {$distance > $reach ? $reach / $distance : 1.0}]
  set x [expr {round($rx + $share * ($px - $rx))}]
  set y [expr {round($ry + $share * ($py - $ry))}]
  set in_place [expr {[$frozen getName] in $dropped_in_db}]
  if {$in_place} {
    set leader $frozen
  } else {
    set leader [nearest_leader $x $y [clock_root [[$frozen findITerm CLK] getNet]]]
  }
  # The register sits beside its leader, whose leaf it shares. In T7, placed at that point with a leader up to
  # tens of microns away, one reached 88 ps of clock slew and missed hold by 16 ps at FF.
  if {!$in_place} {
    lassign [location_of $leader] x y
  }
  place_at $register $x $y
  place_at $invert_q $x $y
  puts [format "eco: %s: frozen register %.1f um from the pin with %.1f ps of setup slack, pin register placed %.1f um from the pin" \
    $port $distance $slack [dbu [expr {abs($px - $x) + abs($py - $y)}]]]
  [$gate_d findITerm A] connect [[$frozen findITerm D] getNet]
  [$gate_d findITerm B] connect [dict get $early_bar $domain]
  set d [new_net]
  [$gate_d findITerm Y] connect $d
  [$register findITerm D] connect $d
  foreach pin {CLK SE} {
    [$register findITerm $pin] connect [[$leader findITerm $pin] getNet]
  }
  set q [new_net]
  [$register findITerm QN] connect $q
  [$invert_q findITerm A] connect $q

  # The register drives the port's own buffer. Readers inside keep the gate, as the patched RTL keeps them on the
  # register gated by the reset, and the gate and the buffers before the port go where nothing else reads them.
  set port_buffer [[driver_of [$bterm getNet]] getInst]
  set feed [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$invert_q findITerm Y] connect [new_net]
  [$port_buffer findITerm A] connect [[$invert_q findITerm Y] getNet]
  set gate_name [$gate getName]
  set feeder [driver_of $feed]
  if {$feeder ne ""} {
    remove_dead [$feeder getInst]
  }

  # scan: the register follows its leader in the chain, or takes the frozen register's place where synthesis dropped it
  set leader_out [[$leader findITerm QN] getNet]
  set chain [scan_loads $leader_out]
  if {[llength $chain] != 1} {
    error "eco: $port: [$leader getName] has [llength $chain] loads on its scan path"
  }
  move_loads $chain $q
  set frozen_name [$frozen getName]
  if {$in_place} {
    set others [lmap iterm [$leader_out getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [[$iterm getInst] getName]}}]
    if {[llength $others]} {
      error "eco: $port: $frozen_name is dropped by synthesis but still drives $others"
    }
    [$register findITerm SI] connect [[$frozen findITerm SI] getNet]
    # the AND's input is the dropped register's D net, which stays
    remove_register $frozen
    odb::dbNet_destroy $leader_out
    set place "in place of $frozen_name"
  } else {
    # an inverter ahead of the scan input keeps the chain's polarity, as for the reset flops
    set invert [new_inst INVx1_ASAP7_75t_R "[$leader getName].eco1_si"]
    place_at $invert {*}[location_of $leader]
    [$invert findITerm A] connect $leader_out
    set si [new_net]
    [$invert findITerm Y] connect $si
    [$register findITerm SI] connect $si
    set place "after [$leader getName]"
  }
  puts [format "eco: %s from %s (%s) for %s, %s in its chain, gate %s [expr {[$block findInst $gate_name] eq {NULL} ? {removed} : {kept for readers inside}}]" $port $name [master $register] $frozen_name $place $gate_name]
  lappend pin_registers $register
}

# --- input buffers beside their pins
# A model lumps the wire between a pin and its first cell into the pin's capacitance, so that wire's own delay is missing from the model. Its Elmore delay at the signal layers' mean R and C (0.0323 kOhm and 0.173 fF a micron) is 0.5 r c L^2, and 40 um gives 2.6 ps, half the 5 ps that the views may differ from flat timing, with the rest left for the slew that the wire degrades.
set input_reach_um 40.0
set input_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk pclk}} continue
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
  }
  if {[dbu $far] <= $input_reach_um} continue
  set buffer [new_inst BUFx4_ASAP7_75t_L "eco1_input_[llength $input_buffers]"]
  place_at $buffer $px $py
  set inner [new_net]
  move_loads [lmap iterm [$net getITerms] {set iterm}] $inner
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  puts [format "eco: input %s, first cell %.1f um from the pin, buffer %s placed beside it" [$bterm getName] [dbu $far] [$buffer getName]]
  lappend input_buffers $buffer
}

global_connect

# --- legalization: fill comes out, and only new cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose

# --- repair of the new nets alone: the nets whose pins did not change are held, and a frozen cell may only change its threshold voltage, which keeps its footprint
lassign [snapshot] cells_edit pins_edit
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_edit $name]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [expr {[llength [$block getNets]] - [llength $held_nets]}] nets with new or changed pins"

# The new nets have no extracted parasitics yet, so the repair reads placement estimates.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
detailed_placement
check_placement -verbose
foreach inst $locked {
  lassign [dict get $cells_before [$inst getName]] location orient master
  if {$master ne [master $inst]} {
    puts "eco: repair resized [$inst getName] from $master to [master $inst]"
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# --- routing: nets whose pins were added, removed or moved lose their wires and are routed again
lassign [snapshot] cells_after pins_after
set changed {}
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] location orient master
    if {[dict get $cells_before $name] eq [dict get $cells_after $name]} continue
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    }
    if {$master ne [master $inst]} {
      incr resized
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    dict set changed $name $net
  }
}

# The router's incremental pass can stop with DRT-1231 on a pin of an untouched net (see flow/split.tcl). flow/split.sh then runs this stage again with each such pin named, and its net is routed again too.
if {[info exists ::env(SPLIT_REROUTE_PINS)]} {
  foreach name [regexp -all -inline {\S+} $::env(SPLIT_REROUTE_PINS)] {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $name"
    }
    set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    dict set changed [$net getName] $net
    puts "eco: net [$net getName] of pin $name routed again"
  }
}

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr new_cells
  }
}
puts [format "eco: %d cells added (%d by repair), %d removed, %d frozen cells moved, %d resized, %d nets to route again" \
  $new_cells [expr {$new_cells - $added_cells}] $removed_cells $moved $resized [dict size $changed]]
puts "eco: removed cells: [join $removed_names {, }]"
global_route -end_incremental

detailed_route -output_drc $build/eco1_route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {[check_antennas] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $build/eco1_route_drc_antenna.rpt -verbose 1
  check_antennas
}

write_db $build/eco1_route.odb
