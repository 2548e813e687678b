package require json

set failures 0
set report [open $::env(PLACEMENT_REPORT) w]

proc note {status text} {
    global failures report
    if {$status eq "FAIL"} { incr failures }
    puts "$status $text"
    puts $report "$status $text"
}

proc finish {} {
    global failures report
    if {$failures} { note FAIL "placement check: $failures failures" } else { note PASS "placement check" }
    close $report
    exit [expr {$failures > 0}]
}

proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }

# INPUTS
# The top's owner reads the kit, the block's abstract and slow model, and a top netlist that holds one instance of
# the block with every port on a top pin.
set platform $::env(PLATFORM_DIR)
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $::env(PLACEMENT_LEF)
    read_liberty $::env(PLACEMENT_LIB)
    read_verilog $::env(PLACEMENT_NETLIST)
    link_design $::env(PLACEMENT_TOP)
    set plan [::json::json2dict [read [open $::env(PLACEMENT_PLAN)]]]
} message]} {
    note FAIL "inputs: $message"
    finish
}
set block_name [dict get $plan top]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $block_name]
set cell [lindex [get_lib_cells -quiet */$block_name] 0]
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $block_name} { lappend instances $inst }
}
if {$master eq "NULL" || $cell eq "" || [llength $instances] != 1} {
    note FAIL "$block_name: LEF macro '$master', Liberty cell '$cell', [llength $instances] instances in the top"
    finish
}
set inst [lindex $instances 0]

# PORTS
# The top's ports are the block netlist's ports, one to one, so each must have a LEF pin and a Liberty pin of the
# same direction, and neither view may have a pin that the netlist lacks.
set netlist {}
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set netlist [$bterm getName] [string tolower [$bterm getIoType]]
}
set lef {}
set power {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set power [$mterm getName] $mterm
    } else {
        dict set lef [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
set liberty {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [$members next]
            dict set liberty [get_name $member] [get_property $member direction]
        }
        $members finish
    } else {
        dict set liberty [get_name $port] [get_property $port direction]
    }
}
$ports finish
set mismatched 0
foreach {view pins} [list LEF $lef Liberty $liberty] {
    dict for {name direction} $netlist {
        if {![dict exists $pins $name]} {
            note FAIL "$name: netlist port without a $view pin"
            incr mismatched
        } elseif {[dict get $pins $name] ne $direction} {
            note FAIL "$name: $direction in the netlist, [dict get $pins $name] in the $view view"
            incr mismatched
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $netlist $name]} {
            note FAIL "$name: $view pin without a netlist port"
            incr mismatched
        }
    }
}
if {!$mismatched} {
    note PASS "ports: [dict size $netlist] in the netlist, the LEF and the Liberty, with the same directions"
}

# POWER PINS
set obstructions [$master getObstructions]
proc covered {box} {
    global obstructions
    foreach other $obstructions {
        if {[$other getTechLayer] eq [$box getTechLayer] && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]
            && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} { return 1 }
    }
    return 0
}
foreach {name type} {VDD POWER VSS GROUND} {
    set shapes 0
    set free 0
    if {[dict exists $power $name] && [[dict get $power $name] getSigType] eq $type} {
        foreach mpin [[dict get $power $name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M9"} continue
                incr shapes
                if {![covered $box]} { incr free }
            }
        }
    }
    if {$shapes && $free == $shapes} {
        note PASS "$name: $type pin on $shapes M9 shapes, none under an obstruction"
    } else {
        note FAIL "$name: $type pin on M9 missing or covered ($shapes shapes, $free free)"
    }
}

# DIE
# The block is placed on a point that every layer's tracks and the rows share, about 50 um from each die edge.
set width [$master getWidth]
set height [$master getHeight]
set step 1
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        foreach pitch [list [$layer getPitchX] [$layer getPitchY]] {
            if {$pitch > 0} { set step [expr {$step * $pitch / [gcd $step $pitch]}] }
        }
    }
}
set site NULL
foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getSites] {
        if {[$candidate getName] eq "asap7sc7p5t"} { set site $candidate }
    }
}
if {$site eq "NULL"} {
    note FAIL "no site asap7sc7p5t in the kit's cell LEF"
    finish
}
foreach size [list [$site getWidth] [$site getHeight]] {
    set step [expr {$step * $size / [gcd $step $size]}]
}
set margin [expr {int(ceil(50.0 * $dbu / $step)) * $step}]
set offset [expr {$margin / double($dbu)}]
set die_w [expr {($width + 2 * $margin) / double($dbu)}]
set die_h [expr {($height + 2 * $margin) / double($dbu)}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_inst -name [$inst getName] -location [list $offset $offset] -status FIRM
note PASS "die: [format {%.2f x %.2f um, block %.2f um from the south-west corner} $die_w $die_h $offset]"

# SIGNAL PINS
# Each pin must lie inside the outline, on the edge and within the span that the floorplan gave it, on a layer
# that runs across that edge, free of obstructions, and on the top's tracks once the block is placed.
set planned {}
foreach group [dict get $plan pins] {
    foreach name [dict get $group pins] {
        dict set planned $name [list [dict get $group edge] {*}[dict get $group span]]
    }
}
set clock_pin [dict get $plan clock_pin]
set unreached 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set faults {}
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {![llength $boxes]} { lappend faults "no shape" }
    foreach box $boxes {
        set layer [$box getTechLayer]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
            set outside [expr {max(-$x0, -$y0, $x1 - $width, $y1 - $height) / double($dbu)}]
            lappend faults "reaches [format %.3f $outside] um outside the outline"
        }
        set edge [expr {$x0 <= 0 ? "left" : $x1 >= $width ? "right" : $y0 <= 0 ? "bottom"
                        : $y1 >= $height ? "top" : ""}]
        set along [expr {$edge in {left right} ? ($y0 + $y1) / 2.0 / $dbu : ($x0 + $x1) / 2.0 / $dbu}]
        if {$edge eq ""} {
            lappend faults "not on the outline"
        } elseif {[$layer getDirection] ne [expr {$edge in {left right} ? "HORIZONTAL" : "VERTICAL"}]} {
            lappend faults "[$layer getName] runs along the $edge edge"
        }
        if {$name eq [dict get $clock_pin name]} {
            set x [expr {($x0 + $x1) / 2.0 / $dbu}]
            set y [expr {($y0 + $y1) / 2.0 / $dbu}]
            if {[$layer getName] ne [dict get $clock_pin layer] || abs($x - [dict get $clock_pin x]) > 0.001
                || abs($y - [dict get $clock_pin y]) > 0.001} {
                lappend faults "off its planned place on [dict get $clock_pin layer]"
            }
        } elseif {![dict exists $planned $name]} {
            lappend faults "not in the floorplan's plan"
        } else {
            lassign [dict get $planned $name] side low high
            if {$edge ne $side || $along < $low || $along > $high} {
                lappend faults [format "on the %s edge at %.3f um, planned on the %s edge from %s to %s um" \
                    $edge $along $side $low $high]
            }
        }
        if {[covered $box]} { lappend faults "under an obstruction on [$layer getName]" }
        set grid [[ord::get_db_block] findTrackGrid $layer]
        set origin [$inst getLocation]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {[lindex $origin 1] + ($y0 + $y1) / 2}]
            set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
        } else {
            set centre [expr {[lindex $origin 0] + ($x0 + $x1) / 2}]
            set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
        }
        if {$centre ni $tracks} { lappend faults "off the top's [$layer getName] tracks" }
    }
    if {[llength $faults]} {
        note FAIL "$name: [join [lsort -unique $faults] {, }]"
        incr unreached
    }
}
if {!$unreached} {
    note PASS "signal pins: [dict size $lef] on their planned edges, free of obstructions and on the top's tracks"
}

# ROUTING
# The top's pins go on the die edges, and the router must find a way into every block pin and route every net.
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7
foreach {step command} {"pin access" pin_access "global routing" global_route} {
    if {[catch {$command} message]} {
        note FAIL "$step: $message, in the log"
    } else {
        note PASS "$step: [llength [[ord::get_db_block] getNets]] nets of the top"
    }
}
finish
