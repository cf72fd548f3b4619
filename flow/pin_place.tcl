source flow/setup.tcl
read_db $build/2_2_macros.odb
set block [ord::get_db_block]

set die [$block getDieArea]
set die_width [dbu [$die xMax]]
set die_height [dbu [$die yMax]]
set margin 2.16
set track_pitch 0.048
set track_offset 0.012

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pins in the order given, evenly over one stretch of an edge and on its tracks
proc spread {names edge from to} {
  global die_width die_height track_pitch track_offset
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 2 * $track_pitch} {
    error "[llength $names] pins do not fit between $from and $to on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    incr index
  }
}

# memory-controller ports P0 to P3 west to east, clock at the centre of the south edge
set centre [expr {$die_width / 2}]
set clock_gap 1.0
spread clk south [expr {$centre - $clock_gap}] [expr {$centre + $clock_gap}]
set quarter [expr {($die_width - 2 * $margin) / 4}]
foreach port {0 1 2 3} {
  set names [concat chk${port}_valid chk${port}_ready [bus chk${port}_data 48] \
    vrd${port}_valid [bus vrd${port}_data 12] cmt${port}_valid [bus cmt${port}_tag 8]]
  set from [expr {$margin + $port * $quarter + ($port == 2 ? $clock_gap : 0)}]
  set to [expr {$margin + ($port + 1) * $quarter - ($port == 1 ? $clock_gap : 0)}]
  spread $names south $from $to
}

# fabric pins over the four SRAM channels, six clusters and a quarter of the request data in each
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    lappend channels [dbu [[$inst getBBox] xMax]]
  }
}
set channels [lsort -real -unique $channels]
set data_bits [bus fab_req_data 37]
set channel_width 11.5
foreach channel_left $channels cluster_first {0 6 12 18} data_first {0 10 19 28} data_last {9 18 27 36} {
  set names {}
  for {set cluster $cluster_first} {$cluster < $cluster_first + 6} {incr cluster} {
    lappend names "fab_req_valid\[$cluster\]" "fab_req_ready\[$cluster\]" "fab_ack\[$cluster\]"
  }
  lappend names {*}[lrange $data_bits $data_first $data_last]
  spread $names north [expr {$channel_left + 0.5}] [expr {$channel_left + $channel_width - 0.5}]
}

# west edge from the south: command and walker ports beside the engine, APB above them
set west [concat rst_n cmd_valid cmd_ready [bus cmd_data 64] cmd_rsp_valid [bus cmd_rsp_data 10] \
  miss_valid miss_ready [bus miss_data 64] fill_valid fill_ready [bus fill_data 64] \
  pclk presetn apb_sel apb_enable apb_write [bus apb_addr 12] [bus apb_wdata 32] \
  [bus apb_rdata 32] apb_ready apb_slverr]
spread $west west $margin [expr {$die_height - $margin}]

# east edge, scan
set east [concat scan_en test_mode [bus scan_in 17] [bus scan_out 17]]
spread $east east $margin [expr {$die_height - $margin}]

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

write_db $build/2_3_pins.odb
