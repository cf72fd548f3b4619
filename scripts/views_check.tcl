set step $::env(VIEWS_CHECK_STEP)
set views $::env(VIEWS)
set out $::env(OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tolerance 5.0
set failures 0
source flow/corner_libraries.tcl

proc fail {message} {
  global failures
  incr failures
  puts "FAIL views_check: $message"
}

proc stop {message} {
  puts "FAIL views_check: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# bus bits as the documents write them: name[first:last] in that order, name[c] for the loop value
proc expand {names width {loop {}}} {
  set bits {}
  if {[llength $loop]} {
    lassign $loop first last
    for {set value $first} {$value <= $last} {incr value} {
      foreach name $names {
        lappend bits [string map [list {[c]} "\[$value\]"] $name]
      }
    }
    return $bits
  }
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$base\[$bit\]"
      }
    } elseif {$width > 1} {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    } else {
      lappend bits $name
    }
  }
  return $bits
}

proc clock_ports {text} {
  return [lmap {line port} [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]} $text] {set port}]
}

# The hand-off SDC as the model was written from it, so without driving cells on the clock ports and without
# the derates that write_timing_model sets aside. With latencies given, each reference pin gives way to its clock arrival.
proc write_constraints {path {latencies {}}} {
  global views
  set text [read_text $views/rmt_func.sdc]
  set clock_ports [clock_ports $text]
  set channel [open $path w]
  foreach line [split $text "\n"] {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} continue
    if {[string match "set_timing_derate *" $line]} continue
    if {[llength $latencies] && [regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $line -> command direction value middle pin rest]} {
      set side [expr {[string match "*-min*" $middle] ? "min" : "max"}]
      set latency [dict get $latencies $pin $side]
      set value [expr {$direction eq "input" ? $value + $latency : $value - $latency}]
      set line "$command [format %.4f $value] $middle$rest"
    }
    puts $channel $line
  }
  close $channel
}

# clock ports and ports held by case analysis, which have no arc of their own
proc held_ports {} {
  global views
  set text [read_text $views/rmt_func.sdc]
  set held [clock_ports $text]
  foreach {line port} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $text] {
    lappend held $port
  }
  return $held
}

proc slack {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.2f $value]
}

# worst setup and hold slack over every path through each data port
proc port_slacks {path} {
  set held [held_ports]
  set channel [open $path w]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$port in $held || $direction ni {input output}} continue
    # OpenSTA gives an input that reaches no cell (apb_enable) minus its arrival as slack, so it is written without one.
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]]} {
      puts $channel [list $port $direction INF INF]
      continue
    }
    puts $channel [list $port $direction [slack $object max] [slack $object min]]
  }
  close $channel
}

if {$step eq "abstract"} {
  set lef $::env(LEF)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  if {[catch {read_lef $lef} message]} {
    stop "cannot read $lef: $message"
  }
  set master [[ord::get_db] findMaster rmt]
  if {$master eq "NULL"} {
    stop "$lef has no macro rmt"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # frozen outline
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  lassign [$master getOrigin] origin_x origin_y
  if {abs($width - 217.188) > 0.0005 || abs($height - 144.720) > 0.0005 || $origin_x != 0 || $origin_y != 0} {
    fail [format "macro is %.3f x %.3f um at origin %d %d, the frozen outline is 217.188 x 144.720 um at 0 0" \
      $width $height $origin_x $origin_y]
  }

  # edge of every signal pin, from the port table of the interface specification
  set edge_of {}
  set section ""
  set previous ""
  foreach line [split [read_text doc/interface.rst] "\n"] {
    if {[regexp {^[-=]{3,}$} $line]} {
      set section $previous
    }
    set previous $line
    if {$section ne "Ports"} continue
    if {[regexp {^   \* - (.*)$} $line -> cell]} {
      set row [list $cell]
    } elseif {[info exists row] && [regexp {^     - (.*)$} $line -> cell]} {
      lappend row $cell
      if {[llength $row] == 4} {
        lassign $row names direction count edge
        set names [lmap {match name} [regexp -all -inline {``([^`]+)``} $names] {set name}]
        regexp {^(\d+)} $count -> count
        foreach name $names {
          set ports [expr {[string match "*N_*" $name] ? [lmap port {0 1 2 3} {string map [list N $port] $name}] : [list $name]}]
          foreach pin [expand $ports $count] {
            dict set edge_of $pin $edge
          }
        }
      }
    }
  }

  # order and layer along each edge, from the pin tables of the integration notes
  set plan {}
  set layer_of {}
  set edge ""
  foreach line [split [read_text doc/integration.rst] "\n"] {
    if {[regexp {^\.\. list-table:: (South|North|West|East) edge, (M\d+),} $line -> edge layer]} {
      set edge [string tolower $edge]
      dict set layer_of $edge $layer
      dict set plan $edge {}
      set pending {}
      continue
    }
    if {[string match "..*" $line] || [regexp {^[A-Z]} $line]} {
      set edge ""
    }
    if {$edge eq ""} continue
    if {[regexp {^   \* - (.*)$} $line -> cell] && $cell ne "Pins, in order"} {
      set names [lmap {match name} [regexp -all -inline {``([^`]+)``} $cell] {set name}]
      set loop {}
      if {[regexp {for c = (\d+) to (\d+)} $cell -> first last]} {
        set loop [list $first $last]
      }
      set pending [expand $names 1 $loop]
    } elseif {[llength $pending] && [regexp {^     - (\d+)$} $line -> count]} {
      if {$count != [llength $pending]} {
        fail "integration notes, $edge edge: a row counts $count pins and names [llength $pending]"
      }
      dict lappend plan $edge {*}$pending
      set pending {}
    }
  }
  if {[dict size $plan] != 4 || [dict size $edge_of] == 0} {
    stop "pin plan not found in the documents ([dict size $plan] edge tables, [dict size $edge_of] pins in the port table)"
  }

  # signal pins of the abstract by edge, supply pins by layer
  set width_dbu [$master getWidth]
  set height_dbu [$master getHeight]
  set placed {}
  set supply_shapes 0
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M9"} {
          fail "supply pin $name has a shape on $layer, planned M9 only"
        }
        incr supply_shapes
      }
      continue
    }
    if {[llength $boxes] != 1} {
      fail "pin $name has [llength $boxes] shapes, planned one"
      if {![llength $boxes]} continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMin] == 0} {
      set edge south
      set along [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box yMax] == $height_dbu} {
      set edge north
      set along [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box xMin] == 0} {
      set edge west
      set along [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box xMax] == $width_dbu} {
      set edge east
      set along [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      fail [format "pin %s at (%.3f, %.3f) um is on no edge" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      continue
    }
    if {![dict exists $edge_of $name]} {
      fail "pin $name is not in the port table of the interface specification"
    } elseif {[dict get $edge_of $name] ne $edge} {
      fail "pin $name is on the $edge edge, specified [dict get $edge_of $name]"
    }
    if {$layer ne [dict get $layer_of $edge]} {
      fail "pin $name is on $layer, planned [dict get $layer_of $edge] on the $edge edge"
    }
    dict lappend placed $edge [list $along $name]
  }
  foreach supply {VDD VSS} {
    if {$supply ni $supplies} {
      fail "supply pin $supply missing"
    }
  }
  dict for {name edge} $edge_of {
    set found 0
    foreach side {south north west east} {
      if {[dict exists $placed $side] && [lsearch -exact -index 1 [dict get $placed $side] $name] >= 0} {
        set found 1
      }
    }
    if {!$found} {
      fail "pin $name of the interface specification is not in the abstract"
    }
  }

  # order along each edge, west to east and south to north
  set signal_pins 0
  dict for {edge planned} $plan {
    set actual [expr {[dict exists $placed $edge] ? [lmap item [lsort -integer -index 0 [dict get $placed $edge]] {lindex $item 1}] : {}}]
    incr signal_pins [llength $actual]
    set length [expr {max([llength $actual], [llength $planned])}]
    for {set index 0} {$index < $length} {incr index} {
      set have [lindex $actual $index]
      set want [lindex $planned $index]
      if {$have ne $want} {
        fail "$edge edge, pin [expr {$index + 1}]: [expr {$have eq {} ? {none} : $have}], planned [expr {$want eq {} ? {none} : $want}]"
      }
    }
  }

  # The reserved bands are the final database's M7 routing blockages.
  set final [odb::dbDatabase_create]
  if {[catch {odb::read_db $final $::env(FINAL_ODB)} message]} {
    stop "cannot read $::env(FINAL_ODB): $message"
  }
  set bands {}
  foreach obstruction [[[$final getChip] getBlock] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $bands] == 0} {
    fail "no M7 routing blockage in $::env(FINAL_ODB), so no band to check"
  }
  set m7_boxes 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M7"} continue
    incr m7_boxes
    foreach band $bands {
      lassign $band x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        fail [format "M7 obstruction %.3f %.3f %.3f %.3f um enters the band from x %.3f to %.3f um" \
          {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x1 $x2] {expr {$value / double($dbu)}}]]
      }
    }
  }

  puts "views_check: abstract [format %.3f $width] x [format %.3f $height] um, $signal_pins signal pins, $supply_shapes supply shapes, $m7_boxes M7 obstructions, [llength $bands] bands"
  if {$failures} {
    exit 1
  }
  puts "PASS views_check: abstract on the frozen outline, $signal_pins signal pins on their specified edges in the planned order and layers, VDD and VSS on M9 ($supply_shapes shapes), $m7_boxes M7 obstructions clear of [llength $bands] reserved bands"
  exit 0
}

set corner $::env(CORNER)
file mkdir $out

if {$step eq "flat"} {
  read_corner_libraries $corner
  read_db $::env(FINAL_ODB)
  read_spef $::env(FINAL_SPEF)
  write_constraints $out/flat_$corner.sdc
  read_sdc $out/flat_$corner.sdc
  report_worst_slack -max
  report_worst_slack -min

  # clock arrival at each reference pin, for the model side
  set channel [open $out/reference_$corner.txt w]
  foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} [read_text $views/rmt_func.sdc]] {
    if {[info exists seen($pin)]} continue
    set seen($pin) 1
    set object [get_pins $pin]
    puts $channel [list $pin [get_property $object arrival_max_rise] [get_property $object arrival_min_rise]]
  }
  close $channel

  port_slacks $out/flat_$corner.txt
  exit 0
}

if {$step ne "model"} {
  stop "unknown step $step"
}

# the model in a one-cell top with the block's ports
set library $::env(LIB)
read_corner_libraries $corner
if {[catch {read_liberty $library} message]} {
  stop "cannot read $library: $message"
}
# The model keeps the late clock-to-output alone, so the early library of the corner, when given, serves min analysis.
if {[info exists ::env(LIB_MIN)] && $::env(LIB_MIN) ne ""} {
  if {[catch {read_liberty -min $::env(LIB_MIN)} message]} {
    stop "cannot read $::env(LIB_MIN): $message"
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views/rmt.lef
set ports {}
foreach line [split [read_text $views/rmt.v] "\n"] {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
set wrapper [open $out/wrapper_$corner.v w]
puts $wrapper "module rmt_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  puts $wrapper "  [join [lrange $port 0 1]] [lindex $port 2];"
}
puts $wrapper "  rmt u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $out/wrapper_$corner.v
link_design rmt_top

set latencies {}
if {![file readable $out/flat_$corner.txt]} {
  stop "no flat timing for corner $corner ($out/flat_$corner.txt)"
}
foreach line [split [string trim [read_text $out/reference_$corner.txt]] "\n"] {
  lassign $line pin max min
  dict set latencies $pin [dict create max $max min $min]
}
write_constraints $out/model_$corner.sdc $latencies
read_sdc $out/model_$corner.sdc
port_slacks $out/model_$corner.txt

# model against flat, port by port
set model {}
foreach line [split [string trim [read_text $out/model_$corner.txt]] "\n"] {
  dict set model [lindex $line 0] [lrange $line 1 end]
}
set compared 0
set worst [dict create setup {0.0 -} {input hold} {0.0 -} {output hold} {0.0 -}]
set over [dict create setup 0 {input hold} 0 {output hold} 0]
foreach line [split [string trim [read_text $out/flat_$corner.txt]] "\n"] {
  lassign $line port direction flat_setup flat_hold
  if {![dict exists $model $port]} {
    fail "$corner: port $port has no pin in the model"
    continue
  }
  lassign [dict get $model $port] model_direction model_setup model_hold
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
    if {$flat_slack eq "INF" && $model_slack eq "INF"} continue
    if {$flat_slack eq "INF" || $model_slack eq "INF"} {
      fail "$corner: $direction $port $check slack model $model_slack, flat $flat_slack"
      continue
    }
    set kind [expr {$check eq "hold" ? "$direction hold" : $check}]
    set difference [expr {$model_slack - $flat_slack}]
    incr compared
    if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $port]
    }
    if {abs($difference) > $tolerance} {
      dict incr over $kind
      fail [format "%s: %s %s %s slack model %.2f ps, flat %.2f ps, off by %.2f ps" $corner $direction $port $check $model_slack $flat_slack $difference]
    }
  }
}
set summary [format "%s: %d port checks, largest difference setup %.2f ps (%s), input hold %.2f ps (%s), output hold %.2f ps (%s)" \
  $corner $compared {*}[dict get $worst setup] {*}[dict get $worst {input hold}] {*}[dict get $worst {output hold}]]
puts "views_check: $summary"
puts [format "views_check: %s: over %.0f ps on setup %d, input hold %d, output hold %d" $corner $tolerance \
  [dict get $over setup] [dict get $over {input hold}] [dict get $over {output hold}]]
if {$failures} {
  exit 1
}
puts "PASS views_check: $summary, within $tolerance ps"
