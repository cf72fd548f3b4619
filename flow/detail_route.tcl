source flow/corners.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/rmt_func.sdc
source $platform_dir/setRC.tcl

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

# detailed route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/5_route_drc.rpt -output_maze $build/5_route_maze.log -drc_report_iter_step 5 -verbose 1

# antennas after routing
if {[check_antennas] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $build/5_route_drc_antenna.rpt -verbose 1
  check_antennas
}

write_db $build/5_route.odb
