source flow/setup.tcl
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]

set halo 1.5
set channel 11.5
set core [$block getCoreArea]
set core_left [dbu [$core xMin]]
set core_right [dbu [$core xMax]]
set core_top [dbu [$core yMax]]

# SRAMs by slice and way, from the first two indices in the instance name
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set indices [regexp -all -inline {[0-9]+} [$inst getName]]
  if {[llength $indices] < 2} {
    error "no slice and way in SRAM name [$inst getName]"
  }
  dict set srams [lindex $indices 0] [lindex $indices 1] $inst
  set sram_width [dbu [[$inst getMaster] getWidth]]
  set sram_height [dbu [[$inst getMaster] getHeight]]
}
foreach slice {0 1 2 3} {
  if {![dict exists $srams $slice] || [lsort [dict keys [dict get $srams $slice]]] ne {0 1 2 3}} {
    error "slice $slice does not have ways 0 to 3"
  }
}

# quads back to back along the north edge, centred
set quad_pitch [expr {2 * $sram_width + $channel + 2 * $halo}]
set row_width [expr {4 * $quad_pitch}]
if {$row_width > $core_right - $core_left} {
  error [format "quads need %.2f um, core is %.2f um wide" $row_width [expr {$core_right - $core_left}]]
}
set row_left [expr {$core_left + round(($core_right - $core_left - $row_width) / 2 / 0.054) * 0.054}]
set upper_y [expr {$core_top - $halo - $sram_height}]
set lower_y [expr {$upper_y - 2 * $halo - $sram_height}]

# ways 0 and 2 west of the channel and mirrored so that their pins face it
foreach slice {0 1 2 3} {
  set west_x [expr {$row_left + $slice * $quad_pitch + $halo}]
  set east_x [expr {$west_x + $sram_width + $channel}]
  foreach way {0 1 2 3} {
    set inst [dict get $srams $slice $way]
    set x [expr {$way % 2 ? $east_x : $west_x}]
    set y [expr {$way < 2 ? $upper_y : $lower_y}]
    set orient [expr {$way % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
    puts [format "slice %d way %d %s at %.3f %.3f %s" $slice $way [$inst getName] [dbu [$box xMin]] [dbu [$box yMin]] $orient]
  }
}

# hard blockage between neighbouring quads
foreach slice {0 1 2} {
  set east_box [[dict get $srams $slice 1] getBBox]
  set next_box [[dict get $srams [expr {$slice + 1}] 0] getBBox]
  set lower_box [[dict get $srams $slice 3] getBBox]
  odb::dbBlockage_create $block [$east_box xMax] [expr {[$lower_box yMin] - [um $halo]}] \
    [$next_box xMin] [expr {[$east_box yMax] + [um $halo]}]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $build/2_2_macros.odb
