source flow/setup.tcl
set ::clock_tree_built 1
set mode $::env(VIEW_MODE)
read_db $build/8_route.odb
read_sdc constraints/$mode.sdc
wire_values
set handoff $build/handoff
file mkdir $handoff

# CONSTRAINTS
# The mode's constraints as they stand on the routed block, with the port budgets against the tree's mean arrival.
write_sdc -map_hpins $handoff/${top}_$mode.sdc

# ABSTRACT AND NETLIST
if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
    write_verilog -remove_cells {FILLER*} $handoff/$top.v
}
