source flow/setup.tcl
load_stage 4_scan

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND DESIGN RULES
# buffer_ports leaves out the inputs that case analysis holds, so the two test inputs get theirs first, kept from
# later repair. The scan enable reaches every flop and gets its buffer tree from the slew and fanout limits.
foreach port {test_mode scan_en} {
    set_dont_touch [insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port \
        -net_name ${port}_buffered]
}
estimate_parasitics -placement
buffer_ports
repair_design
global_connect

save_stage 5_place_global
write_verilog $build/5_place_global.v
