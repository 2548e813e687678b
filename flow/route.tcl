set timing_corners {SS FF}
source flow/setup.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
load_stage 7_cts
set reports $build/reports
file mkdir $reports

# The test inputs are free here, as in the tree's stage.
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
    set_false_path -from [get_ports $port]
}

# LAYERS
# Signals stay on M2 to M7, with M1 inside the cells, and M8 and M9 keep the grid alone. Clock nets that reach no
# register, the trunk and the upper tree, go on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# GLOBAL ROUTE
global_route -congestion_report_file $reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner $timing_corners {
    puts "$corner at global route: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 25
# Hold repair pads with small buffers and leaves their slews unchecked; one before the byte-valid macro drove 11
# of its inputs at 423 ps.
repair_design -slew_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repaired.rpt
estimate_parasitics -global_routing
foreach corner $timing_corners {
    puts "$corner after repair: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}

# ANTENNAS
set antennas [check_antennas -report_file $reports/8_antennas_global.rpt]
puts "antenna violations at global route: $antennas"

# DETAILED ROUTE
# Where wires crowd over a macro the router can end with a last short or two. A further call goes on from its
# wires and has closed them; a route that stays dirty stops the stage.
proc router_violations {report} {
    set text [read [set file [open $report]]]
    close $file
    regexp -all {violation type} $text
}
detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1
set calls 1
while {[router_violations $reports/8_route_drc.rpt] > 0 && $calls < 3} {
    detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1
    incr calls
}
set violations [router_violations $reports/8_route_drc.rpt]
puts "router violations after $calls calls: $violations"
if {$violations > 0} {
    error "the route ends with $violations violations"
}
set antennas [check_antennas -report_file $reports/8_antennas.rpt]
puts "antenna violations after detailed route: $antennas"

# FILL
# Every gap is filled with plain fillers of the flavour beside it. Decap cells are left out because, placed after
# routing, they can break spacing to the wires.
filler_placement [concat {*}[lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement -verbose

# The database and its DEF are written before extraction, which drops the router's patches.
save_stage 8_route
write_verilog -remove_cells {FILLER*} $build/8_route.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route.spef
read_spef $build/8_route.spef

# REPORTS
report_clock_tree $timing_corners $reports/8_route_tree.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/8_route_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/8_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_route_design_rules.rpt
set summary [open $reports/8_route_summary.txt w]
foreach corner $timing_corners {
    puts $summary "$corner wns_ps [worst_slack -max -corner $corner] tns_ps [total_negative_slack -max -corner $corner] hold_ps [worst_slack -min -corner $corner]"
}
close $summary
