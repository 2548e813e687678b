set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
source flow/setup.tcl
read_db $build/$::env(VIEW_STAGE).odb
wire_values
read_spef $build/handoff/${top}_SS.spef
read_sdc constraints/$mode.sdc

# CONSTRAINTS
# The mode's constraints as they stand on the routed block, port drivers included, with the port budgets against
# the tree's mean arrival at the slow corner.
write_sdc -map_hpins $build/handoff/${top}_$mode.sdc
