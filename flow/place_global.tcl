source flow/setup.tcl
load_stage 4_scan

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# SCAN CHAINS
source flow/scan_stitch.tcl

# RESET SYNCHRONIZERS
# In the test modes each reset synchronizer passes its port straight on, and rst_n then reaches the reset-gated
# outputs within the port budget. Drawn to the middle of its reset tree, 108 um from its pin, the synchronizer left
# that path 67 ps short at SS, so both are moved beside their pins and legalized with the rest.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {sync port} {u_rst_sync rst_n u_apb_rst_sync apb_rst_n} {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {[$core xMin] + 2000}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[string match $sync.* [$inst getName]]} {
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "$sync: $moved cells moved beside $port"
}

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
