source flow/setup.tcl
load_stage 5_place_global
set reports $build/reports
file mkdir $reports

# SETUP REPAIR
# The clock is still ideal here, so only paths that miss by more than the tree will cost are worth mending now.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
rehang_scan_inputs
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -format end > $reports/6_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_design_rules.rpt
report_cell_usage > $reports/6_cells.rpt
report_design_area

set summary [open $reports/6_summary.txt w]
puts $summary "wns_ps [worst_slack -max]"
puts $summary "tns_ps [total_negative_slack -max]"
puts $summary "hold_ps [worst_slack -min]"
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $summary "cells $cells"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $summary

# NEAR-CRITICAL ENDPOINTS BY UNIT
# Each unit's worst endpoint and how many of its endpoints lie within 200 ps of failing, for the RTL owners.
set by_unit {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -slack_max 200 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    set unit [expr {[string first . $end] > 0 ? [lindex [split $end .] 0] : "ports"}]
    set slack [get_property $path slack]
    if {[dict exists $by_unit $unit]} {
        lassign [dict get $by_unit $unit] count worst where
        dict set by_unit $unit [list [incr count] $worst $where]
    } else {
        dict set by_unit $unit [list 1 $slack $end]
    }
}
set units [open $reports/6_units.rpt w]
puts $units [format "%-24s %9s %9s  %s" unit "ends<200" worst_ps endpoint]
dict for {unit entry} $by_unit {
    lassign $entry count slack end
    puts $units [format "%-24s %9d %9.1f  %s" $unit $count $slack $end]
}
close $units

save_stage 6_place_detail
write_verilog $build/6_place_detail.v
