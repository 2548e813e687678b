# CLOCKS
create_clock -name clk -period $main_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# test_mode selects the test paths of the clock gates, reset synchronizers and MBIST muxes, and is static in every mode.
set_case_analysis $test_mode_value [get_ports test_mode]
# scan_en is static within a mode: shift holds it at 1, capture and MBIST at 0.
set_case_analysis $scan_en_value [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# PORT DRIVERS AND LOADS
# Every input, the clocks included, is taken as driven by a BUFx4 at the neighbouring block's port.
# No input is driven harder than drive 8, and BUFx4 is the port buffer the neighbours use on their outputs.
# The block's timing models are written without the driver, which a model would count into every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# An output drives one port buffer of the neighbouring block (0.6 fF) over up to 20 um of M4 and M5 (3.4 fF).
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$main_clock -max 400 $axi_inputs
set_input_delay {*}$main_clock -min 0 $axi_inputs
set_output_delay {*}$main_clock -max 400 $axi_outputs
set_output_delay {*}$main_clock -min 0 $axi_outputs

set fabric_inputs [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set_input_delay {*}$main_clock -max 590 $fabric_inputs
set_input_delay {*}$main_clock -min 0 $fabric_inputs
set_output_delay {*}$main_clock -max 560 $fabric_outputs
set_output_delay {*}$main_clock -min 0 $fabric_outputs

set apb_inputs [get_ports apb_p* -filter "direction == input"]
set apb_outputs [get_ports apb_p* -filter "direction == output"]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Test pins come from the tester through the bridge, with 40% of their clock's period outside. Scan chain 0 holds
# the APB domain's flops, so its two ports are timed on apb_clk and the other chains' on the main clock.
set main_scan_inputs {}
set main_scan_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend main_scan_inputs "scan_in\[$chain\]"
    lappend main_scan_outputs "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat test_mode scan_en $main_scan_inputs]]
set test_outputs [get_ports [concat mbist_done mbist_fail $main_scan_outputs]]
set test_budget [expr {0.4 * $main_period}]
set_input_delay {*}$main_clock -max $test_budget $test_inputs
set_input_delay {*}$main_clock -min 0 $test_inputs
set_output_delay {*}$main_clock -max $test_budget $test_outputs
set_output_delay {*}$main_clock -min 0 $test_outputs
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[0]}]

# ASYNCHRONOUS INPUTS
# mbist_start has no clock outside and enters through its own synchronizer. A zero delay on the synchronizer's
# clock lets every path from it be timed, and the bound below replaces that check.
set_input_delay {*}$main_clock 0 [get_ports mbist_start]
# Its wire is bounded to one main-clock period, so that the first stage sees a settled level.
set_max_delay -ignore_clock_latency 1111 -from [get_ports mbist_start]
# A level that is sampled at any phase has no hold check.
set_false_path -hold -from [get_ports mbist_start]

# RESETS
if {$test_mode_value} {
    # test_mode bypasses both reset synchronizers, so in shift and mbist each reset pin is a synchronous reset input
    # of every register of its domain, timed with setup and hold so that a release reaches them all in one cycle.
    # The main reset also opens the root clock gate, which is clocked at the pin some 300 ps ahead of the registers
    # that the budgets count from, so each pin gets only 50 ps outside.
    set reset_budget 50
    set_input_delay {*}$main_clock -max $reset_budget [get_ports rst_n]
    set_input_delay {*}$main_clock -min 0 [get_ports rst_n]
    set_input_delay {*}$apb_clock -max $reset_budget [get_ports apb_rst_n]
    set_input_delay {*}$apb_clock -min 0 [get_ports apb_rst_n]
} else {
    # In func each reset asserts at once and is released through its own synchronizer, so both pins are
    # asynchronous and bounded as mbist_start is.
    set_input_delay {*}$main_clock 0 [get_ports rst_n]
    set_input_delay {*}$apb_clock 0 [get_ports apb_rst_n]
    # One main-clock period to the first stages.
    set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n apb_rst_n}]
    # Sampled at any phase, so no hold check.
    set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
}

# CLOCK DOMAIN CROSSINGS
# APB commands and status cross through four-phase handshakes on two-flop synchronizers, with the data held
# stable while the request is up. Each wire into a first stage or a held register is bounded to one main-clock period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks apb_clk] -to [get_clocks clk]
# A synchronizer's first stage samples at any phase of the other clock, so crossings have no hold check.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# The same bound for status and acknowledge from the main domain into the APB synchronizers.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks apb_clk]
# No hold check on the way back either, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
