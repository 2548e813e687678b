set timing_corners {SS FF}
source flow/setup.tcl
source flow/clock_report.tcl
load_stage 6_place_detail
set block [ord::get_db_block]

# The test inputs are left free in the layout, so that repair sees the paths of every mode at once: shift paths
# get hold repair, the scan enable's tree slew repair, and the test-mode paths (the bypassed reset synchronizers,
# the MBIST muxes) setup repair. Every mode holds both inputs at a constant, so their own paths are timed nowhere
# and are left out here.
proc free_test_inputs {} {
    foreach port {scan_en test_mode} {
        unset_case_analysis [get_ports $port]
        set_false_path -from [get_ports $port]
    }
}
free_test_inputs
set reports $build/reports
file mkdir $reports

proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# PORT BUFFERS
# Every data port keeps a buffer of its own, held from repair, which had folded the buffer of rst_n into the logic
# behind it. The clock ports are left to the tree.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk apb_clk} || [$net getSigType] in {POWER GROUND}} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] == 0} continue
    if {[$bterm getIoType] eq "INPUT" && ([llength $cells] > 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]])} {
        set label [string map {[ _ ] _} [$bterm getName]]
        set cells [list [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name ${label}_port -net_name ${label}_pin]]
        puts "port buffer put back on [$bterm getName]"
    }
    foreach cell $cells {
        if {[string match BUF* [[$cell getMaster] getName]]} { set_dont_touch $cell }
    }
}

# CLOCK GATES
# The root gate is the gate on the clock port whose output feeds further gates. Every other gate is a branch gate,
# either on the port itself, in the always-on input stage, or behind the root.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root NULL
foreach iterm [loads_of $port_net] {
    set inst [$iterm getInst]
    if {![is_gate $inst]} continue
    foreach load [loads_of [[$inst findITerm GCLK] getNet]] {
        if {[is_gate [$load getInst]]} { set root $inst }
    }
}
if {$root eq "NULL"} {
    error "no clock gate on clk feeds another gate"
}
set branches {}
foreach inst [$block getInsts] {
    if {[is_gate $inst] && $inst ne $root} { lappend branches $inst }
}
puts "root gate [$root getName], [llength $branches] branch gates"

# GATE PLACES
# The root gate stands at the clock pin in the south-west corner, each macro's gate beside the macro's clock pin, and
# every other branch gate at the centre of its registers.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set pin_box [$clock_port getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
place_inst -name [$root getName] -location [list [expr {$core_x + 2.0}] $pin_y]

proc beside_pin {iterm} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -4.0 : 2.0}]
    set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
    list [expr {[ord::dbu_to_microns $edge] + $side}] [ord::dbu_to_microns $pin_y]
}

set macro_gates {}
foreach gate $branches {
    set loads [loads_of [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        lappend macro_gates $gate
        place_inst -name [$gate getName] -location [beside_pin [lindex $loads 0]]
    } else {
        place_inst -name [$gate getName] -location [centre_of [lmap iterm $loads { $iterm getInst }]]
    }
}

# MACRO CLOCK GATES
# The macros' gates come off the root's net while the tree is built, and are hung on the register tree afterwards.
set core_net [[$root findITerm GCLK] getNet]
foreach gate $macro_gates {
    [$gate findITerm CLK] disconnect
}
puts "macro clock gates taken off the root: [llength $macro_gates]"

# TRUNK
# The root gate drives a strong buffer beside it, and the trunk runs from there to the tap at the centre of all the
# registers behind the root, on M6 and M7 under a rule of double width and spacing. The port's always-on loads get a
# driver of their own at the pin, so that nothing but that driver and the root gate hangs on the port.
set sinks {}
foreach iterm [loads_of $core_net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
        lappend sinks {*}[lmap load [loads_of [[$inst findITerm GCLK] getNet]] { $load getInst }]
    } else {
        lappend sinks $inst
    }
}
set tap_place [centre_of $sinks]
puts "tap at $tap_place, the centre of [llength $sinks] registers"

set trunk_cell BUFx16f_ASAP7_75t_L
set driver [insert_buffer -net [$core_net getName] -buffer_cell $trunk_cell \
    -location [list [expr {$core_x + 4.0}] $pin_y] -buffer_name clk_trunk_driver -net_name clk_root]
set tap [insert_buffer -net [$core_net getName] -buffer_cell $trunk_cell -location $tap_place \
    -buffer_name clk_tap -net_name clk_trunk]
set root_net [[$driver findITerm A] getNet]
set trunk_net [[$tap findITerm A] getNet]

set always_loads {}
foreach iterm [loads_of $port_net] {
    if {[$iterm getInst] ne $root} { lappend always_loads [$iterm getName] }
}
set always [insert_buffer -load_pins $always_loads -buffer_cell $trunk_cell \
    -location [list [expr {$core_x + 4.0}] [expr {$pin_y + 1.0}]] -buffer_name clk_always_driver -net_name clk_always]

create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 *2}
foreach net [list $port_net $root_net $trunk_net] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
foreach inst [list $root $driver $tap $always] {
    $inst setPlacementStatus FIRM
    set_dont_touch $inst
}

# TREE
# One run from the port balances the registers behind the branch gates, those behind the root alone and the
# always-on ones together, and builds through the trunk, whose cells are held. Clock wires are estimated on M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    -max_skew 60 -max_slew 55 -no_gate_clones

# MACROS ON THE REGISTER TREE
# Each macro's gate is hung on the input of the tree buffer whose arrival at SS, with the delay from there to the
# macro pin added, comes closest to the mean arrival at the outputs of the leaf buffers, with 0.2 ps for each um
# between buffer and pin. That delay is taken as 45 ps first and measured after a first hanging, and the second
# choice rests on it. A gate in place of the nearest leaf clocked the macros up to 60 ps after the registers, and
# one a level above it up to 80 ps in another run, because the tree's depth near a macro differs from run to run.
proc tree_buffers {net} {
    set found {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {![is_buffer $inst]} continue
        lappend found $inst [leaf_or_not $inst]
        lappend found {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
    return $found
}

proc leaf_or_not {inst} {
    foreach load [loads_of [[$inst findITerm Y] getNet]] {
        if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set buffers {}
set leaf_sum 0.0
set leaf_count 0
foreach {inst leaf} [tree_buffers $core_net] {
    lappend buffers $inst
    if {$leaf} {
        set leaf_sum [expr {$leaf_sum + [arrival [$inst getName]/Y]}]
        incr leaf_count
    }
}
set target [expr {$leaf_sum / $leaf_count}]
puts "tree buffers [llength $buffers], mean arrival at [format %.1f $target] ps over $leaf_count leaves"

foreach gate $macro_gates {
    set gate_delay($gate) 45.0
}
foreach pass {1 2} {
    foreach gate $macro_gates {
        set iterm [lindex [loads_of [[$gate findITerm GCLK] getNet]] 0]
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set best NULL
        set miss 1e12
        foreach inst $buffers {
            lassign [$inst getLocation] x y
            set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            set apart [expr {abs([arrival [$inst getName]/A] + $gate_delay($gate) - $target) + 0.2 * $distance}]
            if {$apart < $miss} {
                set best $inst
                set miss $apart
            }
        }
        set clock_pin [$gate findITerm CLK]
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        $clock_pin connect [[$best findITerm A] getNet]
        place_inst -name [$gate getName] -location [beside_pin $iterm]
        set hook($gate) $best
    }
    estimate_parasitics -placement
    foreach gate $macro_gates {
        set iterm [lindex [loads_of [[$gate findITerm GCLK] getNet]] 0]
        set macro_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set gate_delay($gate) [expr {[arrival $macro_pin] - [arrival [$hook($gate) getName]/A]}]
        if {$pass == 2} {
            puts "$macro_pin on the input of [$hook($gate) getName], arrival [format %.1f [arrival $macro_pin]] ps"
        }
    }
}
global_connect
detailed_placement

# GATES ON A CLOCK PATH
# No register may be more than two gates from the clock port.
proc gates_before {net} {
    global gates_on
    if {![info exists gates_on($net)]} {
        set inst [driver_of $net]
        if {$inst eq "NULL"} {
            set gates_on($net) 0
        } elseif {[is_gate $inst]} {
            set gates_on($net) [expr {[gates_before [[$inst findITerm CLK] getNet]] + 1}]
        } elseif {[is_buffer $inst]} {
            set gates_on($net) [gates_before [[$inst findITerm A] getNet]]
        } else {
            set gates_on($net) 0
        }
    }
    return $gates_on($net)
}
set deepest 0
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        set deepest [expr {max($deepest, [gates_before [[$inst findITerm GCLK] getNet]])}]
    }
}
puts "most gates on a clock path: $deepest"
if {$deepest > 2} {
    error "a register is $deepest clock gates from the port"
}

# TIMING WITH THE TREE
# Port budgets count from the mean arrival of the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_test_inputs
estimate_parasitics -placement
report_clock_tree $timing_corners $reports/7_cts_tree_built.rpt
foreach corner $timing_corners {
    puts "$corner before repair: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}

# REPAIR
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_tree $timing_corners $reports/7_cts_tree.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/7_cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/7_cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts_design_rules.rpt
set summary [open $reports/7_cts_summary.txt w]
foreach corner $timing_corners {
    puts $summary "$corner wns_ps [worst_slack -max -corner $corner] tns_ps [total_negative_slack -max -corner $corner] hold_ps [worst_slack -min -corner $corner]"
}
close $summary

save_stage 7_cts
