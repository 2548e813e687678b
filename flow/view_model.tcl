set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set timing_corners [list $corner]
set ::clock_tree_built 1
set ::timing_model_view 1
source flow/setup.tcl
read_db $build/$::env(VIEW_STAGE).odb
wire_values

# The parasitics go in before the constraints, whose port budgets are placed against the tree's mean arrival.
read_spef $build/handoff/${top}_$corner.spef
read_sdc constraints/$mode.sdc

# CONSTRAINTS
# The constraints as the model sees them, without the port drivers, for the check of the model against the block.
file mkdir $build/views
write_sdc $build/views/${top}_${mode}_$corner.sdc

# TIMING MODEL
# One corner and mode a session: with several corners loaded, the fast model takes the slow clock-to-output. The
# settings of VIEW_TIMING have the router's timer read the block as the sign-off timer does.
eval $::env(VIEW_TIMING)
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $build/handoff/${top}_${mode}_$corner.lib
