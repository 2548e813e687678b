set start [clock seconds]
foreach library $::env(PORT_TIMING_LIBS) {
    read_liberty $library
}
read_verilog $::env(PORT_TIMING_NETLIST)
link_design $::env(PORT_TIMING_TOP)
if {$::env(PORT_TIMING_SPEF) ne ""} {
    read_spef $::env(PORT_TIMING_SPEF)
}
read_sdc $::env(PORT_TIMING_SDC)

proc clock_name {clock} {
    if {$clock in {NULL ""}} { return none }
    set name [get_name $clock]
    expr {[string match in:* $name] ? [string range $name 3 end] : $name}
}

proc ui {value} {
    sta::time_sta_ui $value
}

# The arrival at the end of a path from its clock's launching edge. The path end's own arrival also counts the
# edge, which lies far out where the two clocks have no common period (clk and apb_clk in mbist).
proc arrival {end} {
    get_property [lindex [get_property $end points] end] arrival
}

set out [open $::env(PORT_TIMING_OUT) w]
puts $out "port,direction,clock,figure,value,end"

# INPUTS
# Each input is launched by a virtual clock of its own (in:PORT), so that one search gives its worst setup and
# hold against each clock. Setup is the latest arrival at the port that the register still takes: data delay and
# setup time less the clock's latency at the register. Hold is the earliest arrival that it still holds.
foreach min_max {max min} {
    foreach end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        set launch [get_property $end startpoint_clock]
        if {$launch in {NULL ""} || ![string match in:* [get_name $launch]] || [$end is_output_delay]} continue
        regsub {@.*$} [clock_name $launch] {} port
        set arrival [arrival $end]
        set latency [ui [$end target_clk_delay]]
        if {$min_max eq "max"} {
            set value [expr {$arrival + [ui [$end margin]] - $latency}]
        } else {
            set value [expr {$latency + [ui [$end margin]] - $arrival}]
        }
        set kind [expr {[$end is_check] ? "check" : [$end is_path_delay] ? "path_delay" : "other"}]
        set name [expr {$min_max eq "max" ? "setup" : "hold"}]
        puts $out "$port,input,[clock_name [get_property $end endpoint_clock]],$name,[format %.2f $value],$kind"
    }
}

# OUTPUTS
# The late and early arrival at the port from each clock, or from an input through the block, with a zero output
# delay.
foreach port [get_ports -quiet * -filter "direction == output"] {
    foreach min_max {max min} {
        set name [expr {$min_max eq "max" ? "late" : "early"}]
        foreach end [find_timing_paths -to $port -path_delay $min_max -group_path_count 8 -endpoint_path_count 8] {
            set launch [clock_name [get_property $end startpoint_clock]]
            puts $out "[get_full_name $port],output,$launch,$name,[format %.2f [arrival $end]],output"
        }
    }
}
close $out
puts "ports timed in [expr {[clock seconds] - $start}] s"
