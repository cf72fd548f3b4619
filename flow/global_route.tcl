source flow/corners.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/rmt_func.sdc
add_fast_hold_reference
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The M7 bands reserved for chip buses are obstructions in the database, which the router treats as blocked.
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    incr reserved
  }
}
if {$reserved == 0} {
  error "no M7 reservation in the database"
}
puts "M7 reservation bands: $reserved"

# global route
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_grt_congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# repair on global-route parasitics, with the scan enable free as in the tree stage
# After detailed routing the extracted parasitics read up to 42 ps slower and 18% more slew on the scoreboard's wide nets than this estimate, so slew, load and setup are repaired here with that much in hand.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 40 -repair_tns 100
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion_timing.rpt
set_case_analysis 0 [get_ports scan_en]

# antennas
if {[check_antennas] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_antennas
}
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "after repair"
report_clock_arrivals core_clk
report_clock_arrivals apb_clk
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_1_grt.odb
