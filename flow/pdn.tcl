source flow/setup.tcl
read_db $build/2_5_m7_reserve.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M7 straps in the gaps between the reserved bands, one pair midway between neighbours
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [dbu [$box xMin]] [dbu [$box xMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
set m7_width 0.544
set m7_spacing 0.544
set pair_width [expr {2 * $m7_width + $m7_spacing}]
set m7_pitch [expr {[lindex $bands 1 0] - [lindex $bands 0 0]}]
set first_gap [expr {([lindex $bands 0 1] + [lindex $bands 1 0]) / 2}]
set core_left [dbu [[$block getCoreArea] xMin]]
# pdngen puts a pair half its own width past the offset, so this offset centres each pair in its gap
set m7_offset [expr {$first_gap - $pair_width - $core_left}]

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset -number_of_straps [expr {[llength $bands] - 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the V6 to V8 spacing rules, so these connections get a cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 rails, reached by the M5 straps over the macro
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $build/2_6_pdn.odb
