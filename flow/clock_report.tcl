# Clock arrival at every register and macro clock pin, midway between the early and the late arrival as sign-off
# takes it, at each corner. Returns {corner {pin arrival}} in ps.
proc clock_arrivals {corners} {
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                dict set found $corner $name [expr {($early + $late) / 2.0}]
            }
        }
    }
    return $found
}

# Insertion delay and skew of clk at each corner, over the registers and over the macros with them, into a file
# and a dict {corner {latency skew macro_latency macro_skew}}.
proc report_clock_tree {corners path} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [string map {\\ {}} [$inst getName]] }
    }
    set summary {}
    set out [open $path w]
    puts $out [format "%-6s %8s %8s %8s %8s %8s %8s %6s" corner min_ps mean_ps max_ps skew_ps max_all all_skew pins]
    dict for {corner pins} [clock_arrivals $corners] {
        set flops {}
        set all {}
        dict for {pin time} $pins {
            lappend all $time
            if {[lindex [split $pin /] 0] ni $macros} { lappend flops $time }
        }
        set flops [lsort -real $flops]
        set all [lsort -real $all]
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        set skew [expr {[lindex $flops end] - [lindex $flops 0]}]
        set all_skew [expr {[lindex $all end] - [lindex $all 0]}]
        puts $out [format "%-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d" $corner [lindex $flops 0] $mean [lindex $flops end] \
            $skew [lindex $all end] $all_skew [llength $all]]
        dict set summary $corner [list [lindex $flops end] $skew [lindex $all end] $all_skew]
        set ranked [lsort -real -index 1 [lmap {pin time} $pins { list $pin $time }]]
        foreach entry [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
            puts $out [format "    %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
        }
        foreach macro $macros {
            dict for {pin time} $pins {
                if {[string first $macro/ $pin] == 0} { puts $out [format "    %8.1f  %s" $time $pin] }
            }
        }
    }
    close $out
    return $summary
}
