set build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

source $platform_dir/liberty_suppressions.tcl

# slow and fast corners; the SRAM has one typical view, so it serves both
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
}

proc um {value} {
  return [[ord::get_db_block] micronsToDbu $value]
}

proc dbu {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

# late arrival of the rising edge at every register clock pin, by corner
proc report_clock_arrivals {clock} {
  report_worst_slack -max
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name] && $name eq $clock} {
        dict lappend arrivals $corner [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  dict for {corner values} $arrivals {
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock %s corner %s: insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps, %d arrivals" \
      $clock $corner $low $mean $high [expr {$high - $low}] [llength $values]]
  }
}

# late arrival at register clock pins by unit and by band (the quads above the SRAMs' lower edge, the south band below), at each corner
proc report_clock_groups {clock} {
  set block [ord::get_db_block]
  set quad_edge ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set y [[$inst getBBox] yMin]
      if {$quad_edge eq "" || $y < $quad_edge} {
        set quad_edge $y
      }
    }
  }
  set groups {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    if {![regexp {^(g_slice\[[0-9]+\]\.u_slice|u_[a-z_]+)} $name -> unit]} {
      set unit top
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set band [expr {[lindex [$inst getLocation] 1] >= $quad_edge ? "quad" : "south"}]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner source] && $source eq $clock} {
        set arrival [expr {[$path arrival] * 1e12}]
        dict lappend groups "$corner unit $unit" $arrival
        dict lappend groups "$corner band $band" $arrival
        dict lappend groups "$corner unit-band $unit/$band" $arrival
      }
    }
    $paths finish
  }
  foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock %s %s: min %.1f mean %.1f max %.1f ps, spread %.1f ps, %d registers" \
      $clock $key [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
  }
}

# the output pin on a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# instances that a data input other than a clock, reset or test pin reaches, or that reach an output
proc port_register_insts {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk pclk rst_n presetn scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set insts {}
  foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  return $insts
}

# The tree builder's balancing loads (clkload*) have no output net.
proc drives {inst} {
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL"}]
}

proc register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
}

# register clock pins on a clock net that also drives a buffer of the tree
proc branch_registers {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return {}
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[register_clock $iterm]} {
      lappend registers $iterm
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [drives [$iterm getInst]]} {
      incr buffers
    }
  }
  return [expr {$buffers ? $registers : {}}]
}

# Fails on a register clocked from a net that also drives a clock buffer, and on a register clock pin whose slew at the slow corner exceeds the target.
proc check_clock_leaves {target} {
  set misses 0
  foreach net [[ord::get_db_block] getNets] {
    set registers [branch_registers $net]
    if {[llength $registers]} {
      puts "clock leaves: [llength $registers] registers on branch net [$net getName]"
      incr misses [llength $registers]
    }
  }
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $target} {
      puts [format "clock leaves: %s at %.1f ps" [get_full_name $pin] $slew]
      incr misses
    }
  }
  puts [format "clock leaves: worst register clock-pin slew %.1f ps at the slow corner, %d misses" $worst $misses]
  if {$misses} {
    error "clock leaves: $misses misses"
  }
}

# A routed stage with the parasitics that flow/extract.tcl wrote for it in a session of its own (extraction drops the router's patches from the database in memory).
proc read_routed {stage} {
  global build platform_dir
  read_db $build/$stage.odb
  set ::clock_tree_built 1
  read_sdc constraints/rmt_func.sdc
  source $platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
  }
  add_fast_hold_reference
}

# A placed stage with estimated parasitics. Before the tree stage (4_cts) clocks are ideal; from it on they are
# propagated, with clock wires at M5's resistance as the tree stage estimates them.
proc read_placed {stage} {
  global build platform_dir
  read_db $build/$stage.odb
  set tree [expr {[string match {4_*} $stage] || [string match {5_*} $stage]}]
  if {$tree} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/rmt_func.sdc
  source $platform_dir/setRC.tcl
  if {$tree} {
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

proc report_repair_state {title} {
  puts "\n$title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}

# pins over their slew limit, as report_check_types lists them
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

# Items, each {object x y}, cut at the median across the longer side of their box: {low high}.
proc halves {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set cut [lindex [expr {$axis == 1 ? $xs : $ys}] [expr {[llength $items] / 2}]]
  set low {}
  set high {}
  foreach item $items {
    if {[lindex $item $axis] >= $cut} {
      lappend high $item
    } else {
      lappend low $item
    }
  }
  return [list $low $high]
}

proc centre_of {items} {
  set sx 0
  set sy 0
  foreach item $items {
    incr sx [lindex $item 1]
    incr sy [lindex $item 2]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# The port budgets count from the register nearest the mean clock arrival at every corner loaded. Sign-off loads
# one corner at a time and takes the register nearest that corner's mean, so with both corners loaded the fast
# corner's input hold was judged against a register 7.3 ps later than sign-off's (run L5: fab_req_ready[7] at +2.7 ps
# here, -4.6 ps at sign-off). Each input therefore gets a second hold budget from the register nearest the fast
# corner's mean, and the earlier of the two binds. Call it after the SDC.
proc add_fast_hold_reference {} {
  foreach {clock ports} [list core_clk [concat $::south_inputs $::north_inputs $::west_inputs $::core_scan_in] \
                           apb_clk [concat $::apb_inputs [get_ports {scan_in[16]}]]] {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means fast]
    set best ""
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name fast]} continue
      set off [expr {abs([dict get $rising $name fast] - $mean)}]
      if {$best eq "" || $off < [lindex $best 0]} {
        set best [list $off $pin]
      }
    }
    set pin [lindex $best 1]
    set_input_delay 0 -clock $clock -min -add_delay -reference_pin $pin $ports
    puts [format "fast hold reference of %s: %s, %.1f ps from the fast mean" $clock [get_full_name $pin] [expr {[lindex $best 0] * 1e12}]]
  }
}
