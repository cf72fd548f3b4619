read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      lappend cells $inst
    }
  }
  return $cells
}

switch $::env(FAULT) {
  utilization {
    # every tenth cell removed, as if the netlist had shrunk after the outline was sized
    set index 0
    foreach inst [standard_cells] {
      if {[incr index] % 10 == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  slvt_share {
    foreach inst [standard_cells] {
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
        }
      }
    }
  }
  m7_bands {
    # a short M7 wire down the middle of the first band
    set m7 [[ord::get_db_tech] findLayer M7]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m7} break
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set wire [odb::dbWire_create [odb::dbNet_create $block m7_band_fault]]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x [expr {[$box yMin] + 10000}]
    $encoder addPoint $x [expr {[$box yMin] + 20000}]
    $encoder end
  }
  scan_shift {
    # the first cell of chain 3 gets its scan enable from a tie-low cell, so the chain captures functional data there
    set net [[$block findBTerm "scan_in\[3\]"] getNet]
    set flop NULL
    while {$flop eq "NULL"} {
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set flop $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$flop eq "NULL" && $next eq "NULL"} {
        error "no scan cell on scan_in\[3\]"
      }
      set net $next
    }
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_enable_fault]
    lassign [$flop getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block scan_enable_low]
    [$tie findITerm L] connect $low
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $low
    puts "scan enable of [$flop getName] tied low"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(OUT)
