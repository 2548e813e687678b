source flow/setup.tcl
read_db $build/$::env(VIEW_STAGE).odb

# ABSTRACT AND NETLIST
# flow/view_abstract.py turns this abstract's power pins and obstructions into those of the hand-off.
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/${top}_abstract.lef
write_verilog -remove_cells {FILLER*} $build/handoff/$top.v
