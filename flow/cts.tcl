source flow/corners.tcl
source flow/names.tcl
read_db $build/3_1_scan_stitch.odb
read_sdc constraints/rmt_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above at about 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers, so their clock pins are taken off the net until the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "[$inst getName] is not clocked from clk"
    }
    $pin disconnect
    lappend srams $inst
  }
}

# A register placed 60 um or more from every other register of its clock gate would hang on a long wire of the gate's tree
# (run G4: slice 0's v_reason[1], 150 um west of the other 19 of its gate, at 101 ps of clock-pin slew). Such a
# register gets a copy of the gate beside it, with the same inputs.
set icg [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
set far 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $icg} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set registers {}
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] < 2} continue
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach iterm $registers x $xs y $ys {
    set nearest ""
    foreach ox $xs oy $ys {
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$distance > 0 && ($nearest eq "" || $distance < $nearest)} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest < [um 60]} continue
    set copy [odb::dbInst_create $block $icg clock_gate_far_$far]
    $copy setLocation [expr {int($x)}] [expr {int($y + [um 0.27])}]
    $copy setPlacementStatus PLACED
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    set net [odb::dbNet_create $block clock_gate_far_net_$far]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    $iterm disconnect
    $iterm connect $net
    puts "far register [[$iterm getInst] getName]: copy of [$gate getName] beside it"
    incr far
  }
}
global_connect
detailed_placement

# clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# true where a clock net reaches clk through buffers alone
proc free_running {net} {
  global clock_net
  while {$net ne $clock_net} {
    set source [driver $net]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return 1
}

# clock nets below a net, through buffers, that drive registers and no further buffer
proc leaf_nets_below {net} {
  set leaves {}
  set buffers 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[register_clock $iterm]} {
      incr registers
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [drives $inst]} {
      incr buffers
      lappend leaves {*}[leaf_nets_below [[$inst findITerm Y] getNet]]
    }
  }
  if {$buffers == 0 && $registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# The tree builder can hang a register on a branch net among buffers, where its pin sees the whole branch's wire (run S4: 88 ps at SS after routing, 117 ps estimated at the tree). Each such register moves to the nearest leaf net below that branch.
set moved_registers 0
foreach net [$block getNets] {
  set registers [branch_registers $net]
  if {[llength $registers] == 0} continue
  set leaves [leaf_nets_below $net]
  if {[llength $leaves] == 0} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign [[[driver $leaf] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "register %s moved from branch %s to leaf %s, %.1f um away" \
      [[$iterm getInst] getName] [$net getName] [$best getName] [dbu $best_distance]]
    incr moved_registers
  }
}
puts "registers moved off branch nets: $moved_registers"

# A clock net driven by a buffer: {driver {{register-clock-pin x y} ...} other-loads}, where balancing loads do not count as other loads; empty for any other net.
proc buffer_leaf {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return {}
  }
  set source [driver $net]
  if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
    return {}
  }
  set items {}
  set other 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $source} continue
    if {[register_clock $iterm]} {
      lappend items [list $iterm {*}[[$iterm getInst] getLocation]]
    } elseif {[drives [$iterm getInst]] || ![string match clkload* [[$iterm getInst] getName]]} {
      incr other
    }
  }
  return [list $source $items $other]
}

# net, driver and register items of every leaf net that clocks registers alone
proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set leaf [buffer_leaf $net]
    if {$leaf eq ""} continue
    lassign $leaf source items other
    if {$other || [llength $items] == 0} continue
    lappend leaves $net $source $items
  }
  return $leaves
}

# The tree builder leaves some leaf buffers of gated branches 20 to 80 um from their registers (run S4: a leaf of slice 0's read-modify-write bank stood 23 um west of its registers in the channel, 30 ps estimated and 62.5 ps routed at SS). A leaf buffer more than 10 um from the centre of its registers moves to that centre.
set centred 0
foreach {net source items} [register_leaves] {
  set buffer [$source getInst]
  lassign [$buffer getLocation] x y
  lassign [centre_of $items] centre_x centre_y
  set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  if {$distance <= [um 10.0]} continue
  $buffer setLocation $centre_x $centre_y
  puts [format "leaf %s moved %.1f um to the centre of its %d registers" [$buffer getName] [dbu $distance] [llength $items]]
  incr centred
}
puts "leaf buffers centred: $centred"

# leaf buffers of the free-running tree: those that drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set registers 0
  foreach iterm [$output getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  set input [[$inst findITerm A] getNet]
  if {$registers && [free_running $input]} {
    lappend leaves $inst
  }
}
puts "free-running leaf buffers: [llength $leaves]"

# Each SRAM gets a branch of its own, tapped four tree levels above its nearest registers: a BUFx12 beside the tree buffer at the tap and a BUFx8 at the SRAM. The SRAM's 25 fF clock pin and the long wire to it then load only the branch, and it is clocked ahead of the registers.
set tap_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
proc clock_cell {master name location input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}
set sram_feeds {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set cell $best
  for {set level 0} {$level < 3} {incr level} {
    set source [driver [[$cell findITerm A] getNet]]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
    set cell [$source getInst]
  }
  set tap [[$cell findITerm A] getNet]
  set name [string map {/ _ . _ \\ {} \[ _ \] _} [$sram getName]]
  set branch [clock_cell $tap_buffer clock_tap_$name [$cell getLocation] $tap]
  set sram_box [$sram getBBox]
  set side [expr {2 * $pin_x < [$sram_box xMin] + [$sram_box xMax] ? -1 : 1}]
  set feed [clock_cell $sram_buffer clock_drive_$name [list [expr {$pin_x + $side * [um 3.0]}] $pin_y] $branch]
  $pin connect $feed
  dict set sram_feeds $sram $branch
  puts [format "%s tapped at %s beside %s, nearest leaf %s at %.1f um" \
    [$sram getName] [$tap getName] [$cell getName] [$best getName] [dbu $best_distance]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A leaf net whose registers are spread far apart has a slow edge at its far pins (87 ps at the slow corner on one gated net of slice 1, against about 45 elsewhere), while the clock-pin slew limit is 60 ps at the typical corner. Such a net (over 55 ps here) is cut in two across the longer side of its registers' box: the far half gets a copy of the driving buffer, fed from the same net, and each buffer stands in the middle of its half.
proc clock_pin_slew {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}
for {set round 0} {$round < 3} {incr round} {
  set split 0
  foreach net [$block getNets] {
    set leaf [buffer_leaf $net]
    if {$leaf eq ""} continue
    lassign $leaf source items
    set worst 0.0
    foreach item $items {
      set worst [expr {max($worst, [clock_pin_slew [lindex $item 0]])}]
    }
    if {$worst <= 55.0 || [llength $items] < 2} continue
    lassign [halves $items] near far
    set buffer [$source getInst]
    set name [string map {/ _ . _ \\ {} \[ _ \] _} [$buffer getName]]_split$round
    set feed [clock_cell [$buffer getMaster] $name [centre_of $far] [[$buffer findITerm A] getNet]]
    # the original buffer moves to the middle of the registers that it keeps
    $buffer setLocation {*}[centre_of $near]
    foreach item $far {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $feed
    }
    puts [format "split round %d: %s with %d registers at %.1f ps, %d moved to %s" \
      $round [$net getName] [llength $items] $worst [llength $far] $name]
    incr split
  }
  if {$split == 0} break
  estimate_parasitics -placement
}

# mean late arrival of the registers behind each clock gate, and of the free-running ones
proc gate_arrivals {} {
  global block clock_net
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set group free
    while {$net ne $clock_net} {
      set source [driver $net]
      if {$source eq "NULL"} {
        set group ""
        break
      }
      set cell [$source getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set group [$cell getName]
        break
      }
      set net [[$cell findITerm A] getNet]
    }
    if {$group ne ""} {
      dict lappend arrivals $group [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  return [dict map {group values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# The tree builder clocks the gated banks up to 55 ps ahead of the free-running registers, which costs hold buffers on every path and scan step between them. Each gate that is early by more than 10 ps gets a buffer ahead of its clock pin, one at a time, until it is in line. The SRAM branches are brought to 35 ps ahead of the registers the same way.
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set round 0} {$round < 6} {incr round} {
  report_worst_slack -max
  set means [gate_arrivals]
  set free [dict get $means free]
  set added 0
  dict for {group mean} $means {
    if {$group eq "free" || $mean > $free - 10.0} continue
    set gate [$block findInst $group]
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    $clock_pin disconnect
    set name clock_delay_${round}_[string map {/ _ . _ \\ {} \[ _ \] _} $group]
    $clock_pin connect [clock_cell $delay_buffer $name [$gate getLocation] $feed]
    puts [format "round %d: %s at %.1f ps against %.1f, one buffer added" $round $group $mean $free]
    incr added
  }
  set target [expr {$free - 35.0}]
  dict for {sram branch} $sram_feeds {
    set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
    if {$arrival > $target - 10.0} continue
    set drive [[driver [[$sram findITerm clk] getNet]] getInst]
    set input [$drive findITerm A]
    $input disconnect
    set name clock_delay_${round}_[string map {/ _ . _ \\ {} \[ _ \] _} [$sram getName]]
    $input connect [clock_cell $delay_buffer $name [$drive getLocation] $branch]
    dict set sram_feeds $sram [$input getNet]
    puts [format "round %d: %s at %.1f ps against %.1f, one buffer added" $round [$sram getName] $arrival $target]
    incr added
  }
  if {$added == 0} break
  estimate_parasitics -placement
}

# Registers on port paths must lie within 5% of the period of their mean clock arrival, at every corner, and the fabric interface under the north edge is clocked about 40 ps after that mean by the tree builder. A leaf buffer whose port registers arrive more than 15 ps late is fed one tree level higher, a round at a time. Where such a leaf also clocks other registers, its port registers move instead to a copy of the leaf buffer, so that the others keep their arrival (run S7: E1 write-enable registers of slice 2 shared lifted leaves and were clocked 41 ps before the engine register that launches into them).
# The level is skipped by a copy of the leaf's parent, beside the parent and fed from the grandparent's input, so that the channel wire up to the leaf stays on a net of its own. Hanging the leaf on the upper net itself put that wire on level-3 and level-5 nets (run G2: 110 ps stages and 176 ps of slew on them, the fabric interface's lifted leaves 66 ps early and their neighbours late).
set port_registers {}
foreach inst [port_register_insts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![free_running [[$inst findITerm CLK] getNet]]} continue
  dict set port_registers [$inst getName] $inst
}
puts "free-running port registers on clk: [dict size $port_registers]"
for {set round 0} {$round < 3} {incr round} {
  set leaves {}
  set total 0.0
  foreach name [dict keys $port_registers] {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set total [expr {$total + $arrival}]
    set leaf [[driver [[[dict get $port_registers $name] findITerm CLK] getNet]] getInst]
    dict lappend leaves [$leaf getName] $arrival
  }
  set mean [expr {$total / [dict size $port_registers]}]
  set moved 0
  set parent_copies {}
  dict for {name values} $leaves {
    set late [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
    if {$late < 15.0} continue
    set input [[$block findInst $name] findITerm A]
    set parent [driver [$input getNet]]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
    set parent_cell [$parent getInst]
    set grandparent [driver [[$parent_cell findITerm A] getNet]]
    if {$grandparent eq "NULL" || ![string match BUF* [[[$grandparent getInst] getMaster] getName]]} continue
    if {![dict exists $parent_copies [$parent_cell getName]]} {
      set copy clock_port_${round}_[string map {/ _ . _ \\ {} \[ _ \] _} [$parent_cell getName]]
      dict set parent_copies [$parent_cell getName] [clock_cell [$parent_cell getMaster] $copy [$parent_cell getLocation] [[[$grandparent getInst] findITerm A] getNet]]
    }
    set upper [dict get $parent_copies [$parent_cell getName]]
    set ports {}
    set others 0
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if {![register_clock $iterm]} continue
      if {[dict exists $port_registers [[$iterm getInst] getName]]} {
        lappend ports [list $iterm {*}[[$iterm getInst] getLocation]]
      } else {
        incr others
      }
    }
    if {$others} {
      set copy [string map {/ _ . _ \\ {} \[ _ \] _} $name]_port$round
      set feed [clock_cell [[$block findInst $name] getMaster] $copy [centre_of $ports] $upper]
      foreach item $ports {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $feed
      }
      puts [format "port round %d: leaf %s with %d port registers %.1f ps after their mean of %.1f, port registers moved to %s fed from %s" \
        $round $name [llength $values] $late $mean $copy [$upper getName]]
    } else {
      $input disconnect
      $input connect $upper
      puts [format "port round %d: leaf %s with %d port registers %.1f ps after their mean of %.1f, fed from %s" \
        $round $name [llength $values] $late $mean [$upper getName]]
    }
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
}

# true where a clock net reaches clk through buffers and clock gates
proc on_core_clock {net} {
  global clock_net
  while {$net ne $clock_net} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return 0
    }
    set master [[[$source getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      return 0
    }
    set net [[[$source getInst] findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return 1
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# a buffer of the tree, delay buffers of the leaf step aside
proc tree_buffer {iterm} {
  if {$iterm eq "NULL"} {
    return 0
  }
  set cell [$iterm getInst]
  return [expr {[string match BUF* [[$cell getMaster] getName]] && ![string match clock_pad* [$cell getName]]}]
}

# The tree builder levels the tree by buffer count, not by delay. The upper buffers of the quad band stand along the SRAMs' lower edge, and 100 to 140 um of channel wire up to a leaf takes 80 to 110 ps against about 37 ps for a short stage, so the quad band's free-running registers came 31 ps after the south band's on average and up to 68 ps after the mean (run G2). Every leaf is therefore brought to the mean of all registers, a round at a time.
# An early leaf more than 10 ps ahead gets a delay buffer at its input. A late leaf moves to a copy of its parent, beside the parent and fed from the grandparent's input, when it is late by more than half of what the skipped level takes. The late leaves of one parent share the copy, and a parent whose loads are all late is fed one level higher itself. No leaf is fed from above a clock gate.
set leaf_target ""
for {set round 0} {$round < 6} {incr round} {
  set leaf_list {}
  set sum 0.0
  set count 0
  foreach {net source items} [register_leaves] {
    if {![on_core_clock $net]} continue
    set total 0.0
    foreach item $items {
      set total [expr {$total + [pin_arrival [[lindex $item 0] getInst] CLK]}]
    }
    set sum [expr {$sum + $total}]
    incr count [llength $items]
    lappend leaf_list [list [$source getInst] [expr {$total / [llength $items]}]]
  }
  if {$leaf_target eq ""} {
    set leaf_target [expr {$sum / $count}]
    puts [format "leaf balance: %d leaves, target %.1f ps" [llength $leaf_list] $leaf_target]
  }
  set padded 0
  set late {}
  foreach entry $leaf_list {
    lassign $entry buffer mean
    set offset [expr {$mean - $leaf_target}]
    set input [$buffer findITerm A]
    if {$offset < -10.0} {
      set feed [$input getNet]
      $input disconnect
      set name clock_pad_${round}_[string map {/ _ . _ \\ {} \[ _ \] _} [$buffer getName]]
      $input connect [clock_cell $delay_buffer $name [$buffer getLocation] $feed]
      incr padded
      continue
    }
    if {$offset < 10.0} continue
    set parent [driver [$input getNet]]
    if {![tree_buffer $parent]} continue
    set parent_cell [$parent getInst]
    set grandparent [driver [[$parent_cell findITerm A] getNet]]
    if {![tree_buffer $grandparent]} continue
    # the net that the leaf's parent would join must be a buffer's, never a clock gate's (run G4: slice 1's E3 gate
    # then drove six tree buffers, 275 ps of slew, and its 41 leaves came 110 ps late)
    if {![tree_buffer [driver [[[$grandparent getInst] findITerm A] getNet]]]} continue
    set gain [expr {[pin_arrival $parent_cell A] - [pin_arrival [$grandparent getInst] A]}]
    if {$offset < $gain / 2} continue
    dict lappend late [$parent_cell getName] $input
  }
  set copied 0
  set raised 0
  dict for {name inputs} $late {
    set parent_cell [$block findInst $name]
    set parent_output [[$parent_cell findITerm Y] getNet]
    set upper [[[[driver [[$parent_cell findITerm A] getNet]] getInst] findITerm A] getNet]
    set loads 0
    foreach iterm [$parent_output getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == [llength $inputs]} {
      set parent_input [$parent_cell findITerm A]
      $parent_input disconnect
      $parent_input connect $upper
      incr raised
      continue
    }
    set copy [clock_cell [$parent_cell getMaster] clock_raise_${round}_[string map {/ _ . _ \\ {} \[ _ \] _} $name] [$parent_cell getLocation] $upper]
    foreach input $inputs {
      $input disconnect
      $input connect $copy
    }
    incr copied
  }
  puts [format "leaf balance round %d: %d leaves padded, %d late leaves under %d parents fed one level higher (%d parents raised, %d copied)" \
    $round $padded [llength [concat {*}[dict values $late]]] [dict size $late] $raised $copied]
  if {$padded + [dict size $late] == 0} break
  estimate_parasitics -placement
}

foreach sram $srams {
  puts [format "%s clock arrival %.1f ps" [$sram getName] [get_property [get_pins [$sram getName]/clk] arrival_max_rise]]
}

detailed_placement

# Port budgets count from the registers' mean clock arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc constraints/rmt_func.sdc
set_propagated_clock [all_clocks]
add_fast_hold_reference
estimate_parasitics -placement

puts "after the tree"
report_clock_arrivals core_clk
report_clock_arrivals apb_clk
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# The scan enable is left free while repairing, so that the shift paths get their hold repair too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 0
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "after repair"
report_clock_arrivals core_clk
report_clock_groups core_clk
report_clock_arrivals apb_clk
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_clock_leaves 55.0

escape_stray_hierarchy
write_db $build/4_cts.odb
