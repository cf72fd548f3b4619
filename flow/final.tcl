source flow/corners.tcl
read_db $build/5_3_eco.odb
set block [ord::get_db_block]

# Only plain fillers are placed after routing, since decap cells carry M1 shapes that can meet routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# layout picture
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_final.png

# timing on extracted parasitics, one corner's file at a time
set ::clock_tree_built 1
read_sdc constraints/rmt_func.sdc
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set_propagated_clock [all_clocks]
add_fast_hold_reference
report_clock_arrivals core_clk
report_clock_groups core_clk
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
