source flow/setup.tcl
read_db $build/2_3_pins.odb
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]

tapcell -distance 25 -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x 1.5 -halo_width_y 1.5

# rows left without a tap, such as those in the SRAM channels, get one at their west end
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} continue
  set inst [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "taps added in short rows: $added"

write_db $build/2_4_taps.odb
