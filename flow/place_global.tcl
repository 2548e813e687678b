source flow/setup.tcl
load_stage 4_scan

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND DESIGN RULES
# The scan enable reaches every flop and gets its buffer tree here, from the slew and fanout limits.
estimate_parasitics -placement
buffer_ports
repair_design
global_connect

save_stage 5_place_global
write_verilog $build/5_place_global.v
