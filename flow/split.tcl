source flow/corners.tcl

# Some wide nets come out of detailed routing with their far pins over the 320 ps slew limit, though the driver's own edge is fast (run S2: one scoreboard net of 68 pins, 17 ps at a BUFx10 and 334 ps at its far pins; a BUFx24 left 324 ps).
# A stronger driver gains little on such a net, so each one is cut in two and the half of its pins away from the driver gets a buffer of its own. Only the nets whose pins changed are routed again.
read_routed 5_route
set block [ord::get_db_block]
report_repair_state "routed"

# Pins within 20 ps of the Liberty limit count as over it, since the later swaps and the new routes move slews a little.
set_max_transition 300 [current_design]
set nets {}
foreach name [slew_violators] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne ""} {
    dict set nets [get_full_name $net] $net
  }
}
puts "nets with a pin within 20 ps of the slew limit: [dict size $nets]"

# placement, orientation and master of every instance, and the pin count of every signal net
proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $pins]
}
lassign [snapshot] cells_before pins_before

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

proc location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set count 0
dict for {name net} $nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "split: $name skipped, [llength $driver] drivers"
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads] < 4} {
    puts "split: $name skipped, [llength $loads] loads"
    continue
  }
  set items {}
  foreach pin $loads {
    lappend items [list $pin {*}[location $pin]]
  }
  # the half whose centre lies farther from the driver gets the buffer
  lassign [location $driver] dx dy
  set far {}
  set far_distance -1
  foreach half [halves $items] {
    if {[llength $half] == 0} continue
    lassign [centre_of $half] cx cy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance > $far_distance} {
      set far $half
      set far_distance $distance
    }
  }
  if {[llength $far] == 0} continue
  set pins {}
  foreach item $far {
    lappend pins [lindex $item 0]
  }
  set centre [lmap value [centre_of $far] {dbu $value}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins $pins -location $centre \
    -buffer_name slew_split_$count -net_name slew_split_${count}_net
  puts [format "split: %s, %d loads, %d moved to slew_split_%d at %.1f %.1f" $name [llength $loads] [llength $pins] $count {*}$centre]
  incr count
}

# Clock pins are judged routed too: in run S4 one E3 register of slice 1, hung by the tree builder on a branch net among eleven leaf buffers, reached 88 ps at SS (75.6 ps at TT, against 60). A leaf over 62 ps at SS is cut in two, and its far half gets a copy of the leaf buffer, fed from the same net, so that its registers keep their depth in the tree.
set clock_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set source NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$source eq "NULL" || [llength $sinks] == 0} continue
  set buffer [$source getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set worst 0.0
  set items {}
  foreach iterm $sinks {
    set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max])}]
    lappend items [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  if {$worst <= 62.0} continue

  # A few registers hung on a branch net among its leaf buffers (as in S4) move to the nearest of those leaves.
  if {[llength $sinks] < 4} {
    set leaves {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$iterm eq $source || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves [list $output {*}[$inst getLocation]]
      }
    }
    if {[llength $leaves] == 0} continue
    foreach item $items {
      lassign $item iterm x y
      set best ""
      foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [lindex $leaf 0]
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "split: register %s on clock branch %s at %.1f ps moved to leaf %s" [[$iterm getInst] getName] [$net getName] $worst [$best getName]]
    }
    incr clock_splits
    continue
  }
  lassign [halves $items] near far
  set name clock_split_$clock_splits
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set feed [odb::dbNet_create $block ${name}_net]
  $feed setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $feed
  $copy setLocation {*}[centre_of $far]
  $copy setPlacementStatus PLACED
  foreach item $far {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $feed
  }
  puts [format "split: clock leaf %s, %d registers at %.1f ps, %d moved to %s" [$net getName] [llength $sinks] $worst [llength $far] $name]
  incr clock_splits
}
incr count $clock_splits

# Only the new cells move: every other cell is locked while the rows are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, removed or moved lose their wires and are routed again.
lassign [snapshot] cells_after pins_after
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} continue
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
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [dict get $pins_after $name]} {
    dict set changed $name $net
  }
}

# The router's incremental pass picks up untouched nets through their existing wires, window by window, and stops with DRT-1231 where a window holds part of such a net's pin but none of its access points (run S4: the 1 um scan-enable pin of a scoreboard register, far from any change). The fault is the router's, so flow/split.sh runs this stage again with each such pin named, and its net is routed again too.
if {[info exists ::env(SPLIT_REROUTE_PINS)]} {
  foreach name [regexp -all -inline {\S+} $::env(SPLIT_REROUTE_PINS)] {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "split: no instance for pin $name"
    }
    set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    dict set changed [$net getName] $net
    puts "split: net [$net getName] of pin $name routed again"
  }
}

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "split: $count nets split or clock pins moved, [dict size $changed] nets to route again"
global_route -end_incremental

if {$count > 0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $build/5_2_split_drc.rpt -drc_report_iter_step 5 -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc $build/5_2_split_drc_antenna.rpt -verbose 1
    check_antennas
  }
}

write_db $build/5_2_split.odb
