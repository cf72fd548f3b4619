source flow/setup.tcl
read_db $build/2_floorplan.odb
read_sdc constraints/rmt_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The resizer leaves a constant net alone, so scan_en and test_mode are released from their case analysis until they are buffered.
unset_case_analysis [get_ports {scan_en test_mode}]

buffer_ports
global_placement -timing_driven -routability_driven -density 0.60

# An input buffer left far from its pin puts the port's wire on the chip's driver, which the block's timing model
# cannot describe: inputs whose buffer stood 70 to 146 um away read up to 25 ps off flat timing in the views check
# (run L5). Each input buffer further than 40 um from its pin moves beside it, and repair_design drives the wire.
set core [$block getCoreArea]
set moved 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getName] in {clk pclk}} continue
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match "input*" [$inst getName]]} continue
  set box [[lindex [$term getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= [$block micronsToDbu 40]} continue
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $pin_x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $pin_y))}]
  $inst setLocation $x $y
  incr moved
}
puts "input buffers moved beside their pins: $moved"

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# test_mode is held again before timing repair, since its bypass of the reset synchronizers is no functional path
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# supplies of the cells added here
global_connect
foreach inst [$block getInsts] {
  foreach term {VDD VSS} {
    set pin [$inst findITerm $term]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
      error "[$inst getName] has no $term"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/3_place.odb

# layout picture
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/3_place.png
