set corner $::env(RECORD_CORNER)
set stage $::env(RECORD_STAGE)
set out $::env(RECORD_DIR)
set modes {func shift mbist}

# One corner a session, as sign-off times it. The corner is named before the libraries are read, so that the
# clock report finds its scene.
define_corners $corner
set timing_corners [list $corner]
source flow/setup.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
read_db $build/$stage.odb

# MODES
# Each mode gets a scene of this corner, with its own constraints and its own case analysis on the test inputs.
set libraries [lmap library [get_libs *] { get_name $library }]
read_sdc -mode func constraints/func.sdc
dict set scene func $corner
foreach mode [lrange $modes 1 end] {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
    dict set scene $mode ${mode}_$corner
    read_sdc -mode $mode constraints/$mode.sdc
}
set_mode func
wire_values

# PARASITICS
# The stage's own extraction, or another file of the corner (RECORD_SPEF). The kit's rules hold one model, which
# serves every corner.
if {[info exists ::env(RECORD_SPEF)]} {
    read_spef $::env(RECORD_SPEF)
} else {
    read_spef $build/$stage.spef
}

# PATHS
# Setup at SS, hold at FF, and both at TT; the worst paths of every group, five to a group, one to an endpoint.
set sides [dict get {SS {max} TT {max min} FF {min}} $corner]
foreach mode $modes {
    foreach side $sides {
        report_checks -scenes [dict get $scene $mode] -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
            -sort_by_slack -format json > $out/${corner}_${mode}_$side.json
    }
}

# CLOCK TREE
report_clock_tree $timing_corners $out/${corner}_clock.rpt
set summary [open $out/${corner}_summary.txt w]
foreach mode $modes {
    set name [dict get $scene $mode]
    puts $summary "$mode setup [worst_slack -max -scene $name] hold [worst_slack -min -scene $name]"
}
close $summary
