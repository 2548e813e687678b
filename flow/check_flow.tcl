source flow/setup.tcl
load_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set faults 0
file mkdir $build/reports

# CONSTRAINTS
estimate_parasitics -placement
check_setup -verbose > $build/reports/check_setup.rpt
set setup [open $build/reports/check_setup.rpt]
set text [read $setup]
close $setup
puts $text
if {[regexp -nocase {warning|error} $text]} {
    puts "FAULT constraints: check_setup found gaps"
    incr faults
}

# MACROS
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAULT macro $name is not fixed: [$inst getPlacementStatus]"
        incr faults
    }
    if {[$inst getOrient] ni {R0 MY}} {
        puts "FAULT macro $name has orientation [$inst getOrient]"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAULT macro $name leaves the core"
        incr faults
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            puts "FAULT macros $name and $other overlap"
            incr faults
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# PLACEMENT
if {![string match 5_* $::env(CHECK_STAGE)] && [catch {check_placement -verbose} message]} {
    puts "FAULT placement: $message"
    incr faults
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    puts "FAULT $loose supply pins are on no net"
    incr faults
}
# Cells are joined to the rails only once they are legally placed, so a global placement is checked as a grid.
set stage_of_grid [expr {[string match 5_* $::env(CHECK_STAGE)] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$stage_of_grid} message]} {
        puts "FAULT grid $net: $message"
        incr faults
    }
}

puts "flow checks: [expr {$faults == 0 ? "clean" : "$faults faults"}]"
if {$faults} {
    exit 1
}
