source flow/setup.tcl
read_db $build/2_4_taps.odb
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

# One third of the M7 tracks go to chip buses in eight bands of whole tracks, one centred in each equal share of the width.
set tracks [[$block findTrackGrid $m7] getGridX]
set track_count [llength $tracks]
set band_count 8
set reserved [expr {round($track_count / 3.0)}]
set period [expr {$track_count / $band_count}]
set start [expr {($track_count - $band_count * $period) / 2}]
set half_width [expr {[$m7 getWidth] / 2}]
set die_height [[$block getDieArea] yMax]
for {set band 0} {$band < $band_count} {incr band} {
  set width [expr {$reserved / $band_count + ($band < $reserved % $band_count)}]
  set first [expr {$start + $band * $period + ($period - $width) / 2}]
  set left [expr {[lindex $tracks $first] - $half_width}]
  set right [expr {[lindex $tracks [expr {$first + $width - 1}]] + $half_width}]
  odb::dbObstruction_create $block $m7 $left 0 $right $die_height
  puts [format "M7 band %d: tracks %d to %d, x %.3f to %.3f um" $band $first [expr {$first + $width - 1}] [dbu $left] [dbu $right]]
}
puts "M7 tracks reserved: $reserved of $track_count"

write_db $build/2_5_m7_reserve.odb
