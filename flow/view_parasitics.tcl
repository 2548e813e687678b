set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source flow/setup.tcl
read_db $build/$::env(VIEW_STAGE).odb

# The kit has one set of extraction rules, so the corners' files hold the same wires; each corner's model and the
# top read the file of their own corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/handoff/${top}_$corner.spef
