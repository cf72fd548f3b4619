source flow/setup.tcl
set views $::env(VIEWS)
set mode $::env(VIEWS_MODE)
read_db $build/6_final.odb
read_spef $views/rmt.spef

# The mode's constraints are written back with every figure resolved, the port references included.
set ::clock_tree_built 1
read_sdc constraints/rmt_$mode.sdc
write_sdc -no_timestamp $views/rmt_$mode.sdc
