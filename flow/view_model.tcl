set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
set ::timing_model_view 1
source flow/setup.tcl
load_stage 8_route
set handoff $build/handoff
file mkdir $handoff

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/${top}_$corner.spef
read_spef $handoff/${top}_$corner.spef

# TIMING MODEL
# One corner a session, since with several loaded the fast model takes the slow clock-to-output.
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib
