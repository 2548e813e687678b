source scripts/design.tcl

# The figures are the tree's own delays, so the on-chip variation derates of the constraints are taken off.
unset_timing_derate

# CLOCK NETWORK
# The walk goes forward from the clock port through repeaters and through clock gates from CLK to GCLK. Every
# other load is a sink, macro clock pins included. Each net carries the parity of the inverters before it.
proc cell_of {pin} {
    get_property [get_cells -of_objects $pin] ref_name
}

set clock [get_clocks $::env(CHECK_CLOCK)]
set half_period [expr {[get_property $clock period] / 2.0}]
set nets [list [list [get_nets $::env(CHECK_CLOCK)] 0]]
set sinks {}
set widest 0
set widest_net ""
while {[llength $nets]} {
    set next {}
    foreach entry $nets {
        lassign $entry net inverted
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] > $widest} {
            set widest [llength $loads]
            set widest_net [get_full_name $net]
        }
        foreach pin $loads {
            set master [cell_of $pin]
            set port [get_property $pin lib_pin_name]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([regexp {^ICG} $master] && $port eq "CLK")} {
                set flip [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
                foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    set out_net [get_nets -quiet -of_objects $out]
                    if {$out_net ne ""} { lappend next [list $out_net $flip] }
                }
            } else {
                lappend sinks [list $pin $inverted]
            }
        }
    }
    set nets $next
}

# LATENCIES
# Latencies count from the clock port, whatever source latency the constraints give. A sink behind an odd number
# of inverters takes its rising edge from the source's falling edge.
sta::find_timing -full_update
set start [get_property [sta::find_pin $::env(CHECK_CLOCK)] arrival_max_rise]
set out [open $::env(CHECK_OUT) w]
puts $out "parasitics $parasitics"
puts $out "widest_net $widest $widest_net"
puts $out "sinks [llength $sinks]"
foreach entry $sinks {
    lassign $entry pin inverted
    set arrival [expr {[get_property $pin arrival_max_rise] - $start}]
    if {$inverted} {
        set arrival [expr {$arrival - $half_period}]
    }
    puts $out "latency $arrival [get_full_name $pin] [cell_of $pin]"
}
close $out
