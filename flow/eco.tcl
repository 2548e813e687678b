set timing_corners {SS FF}
source flow/setup.tcl
set ::clock_tree_built 1
set reports $build/reports
file mkdir $reports
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set modes {func shift mbist}

read_db $build/8_route.odb
set block [ord::get_db_block]

# MODES
# Every mode is timed at both corners in this one session, each with its own constraints and so with the test
# inputs held by its own case analysis. The first mode takes the corners of setup.tcl as its scenes, the others
# get scenes of their own on the same libraries, before their constraints are read, so that the port budgets
# find the tree's arrivals.
set libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    foreach corner $timing_corners {
        if {[string match *_${corner}_* $name] || [string match fake* $name]} { dict lappend libraries $corner $name }
    }
}
read_sdc -mode func constraints/func.sdc
dict set scene func SS SS
dict set scene func FF FF
foreach mode [lrange $modes 1 end] {
    set_mode $mode
    foreach corner $timing_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
        dict set scene $mode $corner ${mode}_$corner
    }
    read_sdc -mode $mode constraints/$mode.sdc
}
set_mode func
wire_values

# PARASITICS
# Margins are judged on sign-off's own extraction of the routed block, one file for every corner. It reads the
# 0.16 um clock trunk with the resistance of a minimum-width wire, so the registers behind the trunk come up to
# 18 ps later at FF than in the flow's extraction, and hold into them up to 18 ps worse.
read_spef $::env(ECO_PARASITICS)

# SLACK
# Setup is judged at SS and hold at FF, each against its margin. Returns {mode {setup hold}} in ps.
proc slacks {} {
    global modes scene
    set found {}
    foreach mode $modes {
        dict set found $mode [list [worst_slack -max -scene [dict get $scene $mode SS]] \
            [worst_slack -min -scene [dict get $scene $mode FF]]]
    }
    return $found
}

proc misses {table} {
    global setup_margin hold_margin
    set found {}
    dict for {mode pair} $table {
        lassign $pair setup hold
        if {$setup < $setup_margin} { lappend found "$mode setup [format %.2f $setup] ps at SS" }
        if {$hold < $hold_margin} { lappend found "$mode hold [format %.2f $hold] ps at FF" }
    }
    return $found
}

set before [slacks]
set missed [misses $before]
puts "margins: setup $setup_margin ps at SS, hold $hold_margin ps at FF"
dict for {mode pair} $before {
    puts [format "%-6s before: setup %7.2f ps  hold %7.2f ps" $mode {*}$pair]
}

# REPORT
proc write_report {lines} {
    global reports
    set out [open $reports/9_eco.rpt w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}

proc slack_rows {title table} {
    set rows {}
    dict for {mode pair} $table {
        lappend rows [format "%-8s %-6s %9.2f %9.2f" $title $mode {*}$pair]
    }
    return $rows
}

set lines [list "margins setup_ps $setup_margin hold_ps $hold_margin" \
    [format "%-8s %-6s %9s %9s" state mode setup_SS hold_FF] {*}[slack_rows before $before]]

# NOTHING TO REPAIR
# The routed database goes on unchanged, byte for byte, with its netlist and parasitics.
if {![llength $missed]} {
    foreach suffix {odb def v spef} {
        file copy -force $build/8_route.$suffix $build/9_eco.$suffix
        file mtime $build/9_eco.$suffix [clock seconds]
    }
    lappend lines "no violation: 8_route written unchanged as 9_eco"
    write_report $lines
    exit
}
puts "violations: [join $missed {, }]"

# STATE BEFORE REPAIR
# Each cell's master and placement status, and each signal net's pins with their cells' places, so that the
# repair's changes can be found afterwards.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    lsort $pins
}

proc signal_nets {} {
    global block
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { dict set found [$net getName] [net_pins $net] }
    }
    return $found
}

remove_fillers
set masters {}
set statuses {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    dict set places [$inst getName] [$inst getLocation]
}
set nets_before [signal_nets]

# REPAIR
# The repair times its new wires by estimate, and extraction after the route takes back a little of what it
# gained (under 0.2 ps of hold at FF where 80 buffers were added), so it aims 1 ps past each margin.
set aim_ps 1
global_route -start_incremental
repair_timing -setup -setup_margin [expr {$setup_margin + $aim_ps}]
repair_timing -hold -hold_margin [expr {$hold_margin + $aim_ps}] {*}$::env(ECO_HOLD_REPAIR_OPTIONS)
# Hold buffers are small and their slews go unchecked, as in the routing stage.
repair_design -slew_margin 20

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that kept its master is locked while the placer legalizes, so that only the repair's cells move.
# Hold repair itself can shift a neighbour by a site or two to make room for a buffer; such cells are counted.
set added {}
set resized {}
set kept {}
set shifted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } else {
        lappend kept $inst
        if {[dict get $places $name] ne [$inst getLocation]} { incr shifted }
    }
}
set removed 0
foreach name [dict keys $masters] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
}
check_placement -verbose

# WIRES OF TOUCHED NETS
# A net whose pins changed, or whose cells moved or changed size, loses its wires and is routed again.
set touched {}
dict for {name pins} [signal_nets] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { lappend touched $name }
}
proc drop_wires {names} {
    global block
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
drop_wires $touched
global_route -end_incremental
puts "cells added [llength $added], resized [llength $resized], removed $removed; nets rerouted [llength $touched]"

# DETAILED ROUTE
# On a routed block the router can stop at a pin without an access point (DRT-1231) on a net that the repair did
# not touch. That net's wires are dropped too and the route is run again.
proc router_violations {report} {
    set text [read [set file [open $report]]]
    close $file
    regexp -all {violation type} $text
}
set call_log $reports/9_eco_route_call.log
set calls 0
set access_nets {}
while 1 {
    incr calls
    file delete $call_log
    if {![catch {tee -file $call_log [list detailed_route -output_drc $reports/9_eco_route_drc.rpt -verbose 1]} message]} {
        if {[router_violations $reports/9_eco_route_drc.rpt] == 0 || $calls >= 3} break
        continue
    }
    if {![string match *DRT-1231* $message] || ![file exists $call_log] || $calls >= 3} {
        error "detailed route stopped: $message"
    }
    set text [read [set file [open $call_log]]]
    close $file
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
        error "detailed route stopped with DRT-1231 but names no pin"
    }
    foreach {match pin} $pins {
        set parts [split $pin /]
        set inst [$block findInst [join [lrange $parts 0 end-1] /]]
        if {$inst eq "NULL"} { error "DRT-1231 names $pin, which is no instance pin" }
        set net [[$inst findITerm [lindex $parts end]] getNet]
        if {$net ne "NULL"} { lappend access_nets [$net getName] }
    }
    puts "pins without access point: [expr {[llength $pins] / 2}]; their nets are routed again"
    drop_wires $access_nets
}
set violations [router_violations $reports/9_eco_route_drc.rpt]
puts "router violations after $calls calls: $violations"
if {$violations > 0} {
    error "the ECO route ends with $violations violations"
}
set antennas [check_antennas -report_file $reports/9_eco_antennas.rpt]
puts "antenna violations after the ECO route: $antennas"

# FILL
filler_placement [concat {*}[lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement -verbose

save_stage 9_eco
write_verilog -remove_cells {FILLER*} $build/9_eco.v

# TIMING AFTER REPAIR
# The nets that the repair touched take the flow's extraction over sign-off's file, and the rest keep sign-off's.
# The whole of the flow's extraction is kept for the project's checks.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef
set rerouted [lsort -unique [concat $touched $access_nets]]
if {[llength $rerouted]} {
    write_spef -nets [get_nets [lmap name $rerouted { string map {[ {\[} ] {\]}} $name }]] $build/9_eco_touched.spef
    read_spef $build/9_eco_touched.spef
}
set after [slacks]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_eco_design_rules.rpt
set left [misses $after]
set added_masters [lsort -unique [lmap name $added { [[$block findInst $name] getMaster] getName }]]
lappend lines {*}[slack_rows after $after] "cells added [llength $added] [join $added_masters {, }]" \
    "cells resized [llength $resized]" "cells shifted by the repair $shifted" "cells removed $removed" "nets rerouted [llength $touched]" \
    "nets rerouted for pin access [llength [lsort -unique $access_nets]]" \
    "router calls $calls violations $violations antennas $antennas"
# A database that misses a margin is not left where the checks and the GDS would take it.
if {[llength $left]} {
    lappend lines "violations left: [join $left {, }]"
    write_report $lines
    foreach suffix {def v spef} {
        file delete $build/9_eco.$suffix
    }
    error "the ECO leaves [join $left {, }]"
}
lappend lines "every margin met"
write_report $lines
