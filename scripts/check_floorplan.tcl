set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc halo_box {inst} {
  set halo [$inst getHalo]
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  return [list [expr {$x1 - [$halo xMin]}] [expr {$y1 - [$halo yMin]}] [expr {$x2 + [$halo xMax]}] [expr {$y2 + [$halo yMax]}]]
}

read_db $env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2

# outline
set aspect [expr {double($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
check outline [expr {abs($aspect - 1.5) < 0.01}] [format "die %.3f x %.3f um, aspect %.3f" [um $die_x2] [um $die_y2] $aspect]

# SRAMs by slice and way
set srams {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set indices [regexp -all -inline {[0-9]+} [$inst getName]]
    dict set srams [lindex $indices 0] [lindex $indices 1] $inst
  } else {
    lappend cells $inst
  }
}
set sram_count 0
dict for {slice ways} $srams { incr sram_count [dict size $ways] }
check sram_count [expr {$sram_count == 16 && [lsort [dict keys $srams]] eq {0 1 2 3}}] "$sram_count SRAMs in slices [lsort [dict keys $srams]]"

# halos and keep-outs
set keepout 0.0
set bad_halo {}
foreach slice [dict keys $srams] {
  dict for {way inst} [dict get $srams $slice] {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] != 1500 || [$halo yMin] != 1500 || [$halo xMax] != 1500 || [$halo yMax] != 1500} {
      lappend bad_halo [$inst getName]
      continue
    }
    lassign [halo_box $inst] x1 y1 x2 y2
    set keepout [expr {$keepout + double(min($x2, $core_x2) - max($x1, $core_x1)) * (min($y2, $core_y2) - max($y1, $core_y1))}]
  }
}
check halos [expr {[llength $bad_halo] == 0}] "1.5 um on every side of every SRAM; wrong: [llength $bad_halo]"

set intruders 0
foreach inst $cells {
  set cell_box [box [$inst getBBox]]
  dict for {slice ways} $srams {
    dict for {way sram} $ways {
      if {[overlap $cell_box [halo_box $sram]]} {
        incr intruders
      }
    }
  }
}
check keepouts [expr {$intruders == 0}] "standard cells inside an SRAM halo: $intruders"

# utilisation of the synthesised cells, as sized at the floorplan, and of everything now placed
set netlist_area 0.0
set placed_area 0.0
set unplaced 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set placed_area [expr {$placed_area + $area}]
  if {[$inst getSourceType] ne "TIMING"} {
    set netlist_area [expr {$netlist_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set free_area [expr {double($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $keepout}]
set netlist_utilisation [expr {100.0 * $netlist_area / $free_area}]
set placed_utilisation [expr {100.0 * $placed_area / $free_area}]
check utilisation [expr {abs($netlist_utilisation - 52.0) <= 1.0}] \
  [format "synthesised cells %.2f%% of the core after halos (target 52%%), %.2f%% with placement buffers" $netlist_utilisation $placed_utilisation]
check placed [expr {$unplaced == 0}] "unplaced standard cells: $unplaced"

# quads: ways 0 and 2 mirrored west of an 11.5 um channel, ways 1 and 3 east, north edge, back to back
set wrong {}
set quad_boxes {}
foreach slice {0 1 2 3} {
  if {![dict exists $srams $slice]} continue
  set ways [dict get $srams $slice]
  if {[lsort [dict keys $ways]] ne {0 1 2 3}} {
    lappend wrong "slice $slice ways"
    continue
  }
  dict for {way inst} $ways {
    set expected [expr {$way % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      lappend wrong "[$inst getName] not fixed"
    }
  }
  lassign [box [[dict get $ways 0] getBBox]] w0x1 w0y1 w0x2 w0y2
  lassign [box [[dict get $ways 1] getBBox]] w1x1 w1y1 w1x2 w1y2
  lassign [box [[dict get $ways 2] getBBox]] w2x1 w2y1 w2x2 w2y2
  lassign [box [[dict get $ways 3] getBBox]] w3x1 w3y1 w3x2 w3y2
  set channel [expr {$w1x1 - $w0x2}]
  if {abs($channel - 11500) > 100 || $w2x1 != $w0x1 || $w3x1 != $w1x1} {
    lappend wrong "slice $slice channel [um $channel] um"
  }
  if {$w0y1 != $w1y1 || $w2y1 != $w3y1 || $w0y1 - $w2y2 > 3100 || $w0y1 <= $w2y2} {
    lappend wrong "slice $slice rows"
  }
  if {$core_y2 - $w0y2 > 1600} {
    lappend wrong "slice $slice [um [expr {$core_y2 - $w0y2}]] um below the north edge"
  }
  lappend quad_boxes [list $w0x1 $w2y1 $w1x2 $w0y2]
}
for {set slice 1} {$slice < [llength $quad_boxes]} {incr slice} {
  set previous [lindex $quad_boxes [expr {$slice - 1}]]
  set current [lindex $quad_boxes $slice]
  set gap [expr {[lindex $current 0] - [lindex $previous 2]}]
  if {$gap < 3000 || $gap > 3100} {
    lappend wrong "gap of [um $gap] um west of slice $slice"
    continue
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box [$blockage getBBox]] x1 y1 x2 y2
    if {![$blockage isSoft] && $x1 <= [lindex $previous 2] && $x2 >= [lindex $current 0] &&
        $y1 <= [lindex $current 1] && $y2 >= [lindex $current 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend wrong "no hard blockage west of slice $slice"
  }
}
check quads [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "four quads along the north edge, pins facing 11.5 um channels, hard blockages between"}]

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term {VDD VSS} {
    set pin [$inst findITerm $term]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
check supply_connections [expr {$open_supplies == 0}] "supply pins on no net: $open_supplies"

# pin sides
proc side {term} {
  global die_x1 die_y1 die_x2 die_y2
  lassign [box [$term getBBox]] x1 y1 x2 y2
  if {$y1 <= $die_y1} { return south }
  if {$y2 >= $die_y2} { return north }
  if {$x1 <= $die_x1} { return west }
  if {$x2 >= $die_x2} { return east }
  return inside
}
set planned {
  south {chk* vrd* cmt* clk}
  north {fab_*}
  west {cmd_* miss_* fill_* apb_* pclk presetn rst_n}
  east {scan_* test_mode}
}
set misplaced {}
set port_spans {}
set top_layer_ok 1
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {edge patterns} $planned {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set actual [side $term]
  if {$actual ne $expected} {
    lappend misplaced "$name $actual"
  }
  foreach pin [$term getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
        set top_layer_ok 0
      }
    }
  }
  if {[regexp {^(chk|vrd|cmt)([0-3])_} $name -> kind port]} {
    set x [[$term getBBox] xMin]
    if {[dict exists $port_spans $port]} {
      lassign [dict get $port_spans $port] low high
      dict set port_spans $port [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set port_spans $port [list $x $x]
    }
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? "off their edge: [lrange $misplaced 0 9]" : "every signal pin on its planned edge"}]

set order_ok [expr {[lsort [dict keys $port_spans]] eq {0 1 2 3}}]
for {set port 1} {$order_ok && $port < 4} {incr port} {
  if {[lindex [dict get $port_spans [expr {$port - 1}]] 1] >= [lindex [dict get $port_spans $port] 0]} {
    set order_ok 0
  }
}
check port_order $order_ok "memory-controller ports P0 to P3 from west to east"

set clock_x [[[$block findBTerm clk] getBBox] xCenter]
set centre [expr {($die_x1 + $die_x2) / 2}]
check clock_pin [expr {abs($clock_x - $centre) <= 2000 && [side [$block findBTerm clk]] eq "south"}] \
  [format "clk %.3f um from the south centre" [um [expr {$clock_x - $centre}]]]

set over_quads 0
foreach term [$block getBTerms] {
  if {![string match fab_* [$term getName]]} continue
  set x [[$term getBBox] xCenter]
  dict for {slice ways} $srams {
    dict for {way inst} $ways {
      lassign [box [$inst getBBox]] x1 y1 x2 y2
      if {$x > $x1 && $x < $x2} {
        incr over_quads
      }
    }
  }
}
check fabric_pins [expr {$over_quads == 0}] "fabric pins above an SRAM instead of a channel: $over_quads"

# routing layers
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
check routing_layers [expr {$min_layer == 2 && $max_layer == 7 && $top_layer_ok}] \
  "signal routing on levels $min_layer to $max_layer, signal pins at or below M7"
set supply_layers {}
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} continue
  foreach pin [$term getBPins] {
    foreach pin_box [$pin getBoxes] {
      dict set supply_layers $net [[$pin_box getTechLayer] getName]
    }
  }
}
check supply_pins [expr {[dict size $supply_layers] == 2 && [lsort -unique [dict values $supply_layers]] eq "M9"}] "supply pins: $supply_layers"

# M7 bands: whole tracks, a third of them, evenly spread, no supply strap inside
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set bands {}
set band_problems {}
foreach obstruction [$block getObstructions] {
  set obstruction_box [$obstruction getBBox]
  if {[$obstruction_box getTechLayer] ne $m7} continue
  lassign [box $obstruction_box] x1 y1 x2 y2
  set first [lsearch -exact -integer $tracks [expr {$x1 + $half_width}]]
  set last [lsearch -exact -integer $tracks [expr {$x2 - $half_width}]]
  if {$first < 0 || $last < 0 || $y1 > $die_y1 || $y2 < $die_y2} {
    lappend band_problems "band at [um $x1] um not whole tracks over the full height"
    continue
  }
  lappend bands [list $first $last]
}
set bands [lsort -integer -index 0 $bands]
set reserved 0
foreach band $bands {
  incr reserved [expr {[lindex $band 1] - [lindex $band 0] + 1}]
}
set fraction [expr {[llength $tracks] ? double($reserved) / [llength $tracks] : 0}]
if {abs($fraction - 1.0 / 3) > 0.005} {
  lappend band_problems [format "%.4f of the tracks reserved" $fraction]
}
if {[llength $bands] >= 2} {
  set centres {}
  foreach band $bands {
    lappend centres [expr {([lindex $band 0] + [lindex $band 1]) / 2.0}]
  }
  set period [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]
  set index 0
  foreach centre_track $centres {
    if {abs($centre_track - ([lindex $centres 0] + $index * $period)) > 1.0} {
      lappend band_problems "band $index off the even spacing"
    }
    incr index
  }
  set west_margin [expr {[lindex $centres 0]}]
  set east_margin [expr {[llength $tracks] - 1 - [lindex $centres end]}]
  if {abs($west_margin - $east_margin) > 2.0 || abs($west_margin - $period / 2) > $period / 10} {
    lappend band_problems "bands not centred over the width"
  }
} else {
  lappend band_problems "[llength $bands] bands"
}
set straps_in_bands 0
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} continue
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      foreach band $bands {
        set band_box [list [expr {[lindex $tracks [lindex $band 0]] - $half_width}] $die_y1 \
          [expr {[lindex $tracks [lindex $band 1]] + $half_width}] $die_y2]
        if {[overlap [box $wire] $band_box]} {
          incr straps_in_bands
        }
      }
    }
  }
}
if {$straps_in_bands} {
  lappend band_problems "$straps_in_bands M7 supply wires inside a band"
}
check m7_reservation [expr {[llength $band_problems] == 0}] \
  [expr {[llength $band_problems] ? [join $band_problems ", "] : "[llength $bands] bands, $reserved of [llength $tracks] M7 tracks"}]

# taps in every row, short channel rows included
set tapped {}
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set bare_rows 0
set short_rows 0
foreach row [$block getRows] {
  lassign [box [$row getBBox]] x1 y1 x2 y2
  if {$x2 - $x1 < 14000} {
    incr short_rows
  }
  set found 0
  if {[dict exists $tapped $y1]} {
    foreach x [dict get $tapped $y1] {
      if {$x >= $x1 && $x < $x2} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare_rows
  }
}
check taps [expr {$bare_rows == 0}] "rows without a tap: $bare_rows of [llength [$block getRows]] ($short_rows shorter than 14 um)"

# scan: every register is a scan flop whose enable comes from scan_en
set plain {}
set scan_flops 0
set enable_nets {}
set open_scan_inputs 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    dict incr plain $master
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    dict set enable_nets [expr {$enable eq "NULL" ? "NULL" : [$enable getName]}] $enable
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_scan_inputs
    }
  }
}

# walk each enable net back through buffers to its port
set foreign {}
dict for {name net} $enable_nets {
  set source ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach term [$net getBTerms] {
      set source [$term getName]
    }
    if {$source ne ""} break
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$source ne "scan_en"} {
    lappend foreign $name
  }
}
check scan_flops [expr {[dict size $plain] == 0 && $scan_flops > 0 && [llength $foreign] == 0}] \
  "$scan_flops SDFH flops, registers without scan: [expr {[dict size $plain] ? $plain : 0}], enables not from scan_en: [llength $foreign]"
puts "note scan_chains: $open_scan_inputs scan inputs not yet stitched"

puts "floorplan check: $failures failed"
if {$failures} {
  exit 1
}
