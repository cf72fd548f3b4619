proc fail {message} {
  puts "FAIL m7_bands: $message"
  exit 1
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database (set ODB)"
}
if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

proc dbu {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

# the reserved bands are the block's M7 routing blockages
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $bands] == 0} {
  fail "no M7 routing blockage, so no reserved band to check"
}

set inside 0
set shapes 0
proc judge {what x1 y1 x2 y2} {
  global bands inside shapes
  incr shapes
  foreach band $bands {
    lassign $band bx1 by1 bx2 by2
    if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
      incr inside
      if {$inside <= 10} {
        puts [format "m7_bands: %s at (%.3f, %.3f) um inside the band from x %.3f um" $what [dbu $x1] [dbu $y1] [dbu $bx1]]
      }
      return
    }
  }
}

# M7 boxes of a via placed at x y
proc via_boxes {what via x y} {
  global m7
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      judge $what [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

# signal and clock wires, with the M7 enclosures of their vias
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        via_boxes "via of [$net getName]" $via {*}[$shape getViaXY]
      } elseif {[$shape getTechLayer] eq $m7} {
        judge "wire of [$net getName]" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# special wires and their vias, supplies included
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        via_boxes "special via of [$net getName]" $via {*}[$box getViaXY]
      } elseif {[$box getTechLayer] eq $m7} {
        judge "special wire of [$net getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# block pins
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        judge "pin [$term getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# a cell or macro with M7 geometry is judged by its whole outline
set has_m7 {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $has_m7 $master]} {
    set layers [lmap box [$master getObstructions] {$box getTechLayer}]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend layers {*}[lmap box [$mpin getGeometry] {$box getTechLayer}]
      }
    }
    dict set has_m7 $master [expr {$m7 in $layers}]
  }
  if {[dict get $has_m7 $master]} {
    set box [$inst getBBox]
    judge "cell [$inst getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

puts "m7_bands: [llength $bands] bands, $shapes M7 shapes, $inside inside a band"
if {$inside} {
  fail "$inside M7 shapes inside the reserved bands"
}
puts "PASS m7_bands: no M7 shape inside the [llength $bands] reserved bands"
