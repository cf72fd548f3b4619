source flow/setup.tcl
read_db $build/3_place.odb
read_sdc constraints/rmt_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a register, through buffers and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} break
    set inst [$source getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# scan enable port behind a pin, through buffers only
proc enable_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

# registers by clock; a synchronizer's two stages stay together as one unit, first stage first
set units {clk {} pclk {}}
set flop_count {clk 0 pclk 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[enable_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    error "$name: SE is not driven from scan_en"
  }
  if {[string match {*sync.q$*} $name]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $clock]} {
    error "$name is clocked from '$clock'"
  }
  set flops [list $inst]
  if {[string match {*sync.meta$*} $name]} {
    set second [$block findInst [string map {.meta$ .q$} $name]]
    if {$second eq "NULL"} {
      error "$name has no second stage"
    }
    lappend flops $second
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list [dbu $x] [dbu $y] $flops]
  dict incr flop_count $clock [llength $flops]
}

# Each chain runs west along the lower half of its band and back east along the upper half, in columns 5 um wide taken alternately up and down, so that it starts and ends near the scan pins on the east edge.
proc columns {units westward} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {int(floor($x / 5.0))}]
    lappend keyed [list [expr {$westward ? -$column : $column}] [expr {$column % 2 ? -$y : $y}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc chain_order {units} {
  set units [lsort -real -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set flops {}
  foreach unit [concat [columns [lrange $units 0 [expr {$half - 1}]] 1] [columns [lrange $units $half end] 0]] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# core registers in 16 bands of equal count from south to north; a synchronizer never straddles two chains
set chain_count 16
set total [dict get $flop_count clk]
set queue [lsort -real -index 1 [lsort -real -index 0 [dict get $units clk]]]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set band {}
  set size 0
  while {$size < $target} {
    set index 0
    while {[llength [lindex $queue $index 2]] > $target - $size} {
      incr index
    }
    set unit [lindex $queue $index]
    set queue [lreplace $queue $index $index]
    lappend band $unit
    incr size [llength [lindex $unit 2]]
  }
  lappend chains [chain_order $band]
}
lappend chains [chain_order [dict get $units pclk]]

# port buffers beside the east edge
set core_right [[$block getCoreArea] xMax]
proc port_cell {master name pin} {
  global block core_right
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [[lindex [$pin getBPins] 0] getBBox]
  set row_height [um 0.27]
  set y [expr {(([$box yMin] + [$box yMax]) / 2 / $row_height) * $row_height}]
  $inst setLocation [expr {$core_right - [um 2.0]}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# SDFH has only QN, so each step of a chain inverts. A chain of odd length ends in an inverter and one of even length in a buffer, so that every scan_out repeats its scan_in unchanged, delayed by the chain length.
set listing [open $build/3_1_scan_chains.txt w]
set chain 0
foreach flops $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$in_port getNet]
  set buffer [port_cell BUFx2_ASAP7_75t_L scan_input$chain $in_port]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered$chain]
  [$buffer findITerm Y] connect $previous

  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    set previous [$output getNet]
  }

  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  set length [llength $flops]
  set master [expr {$length % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set ending [port_cell $master scan_output$chain $out_port]
  [$ending findITerm A] connect $previous
  [$ending findITerm Y] connect $out_net

  puts [format "chain %d: %d registers on %s, ends in %s" $chain $length \
    [expr {$chain < $chain_count ? "clk" : "pclk"}] $master]
  puts $listing "chain $chain length $length"
  foreach flop $flops {
    puts $listing "  [$flop getName]"
  }
  incr chain
}
close $listing

global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build/3_1_scan_stitch.odb
