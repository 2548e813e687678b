set block [ord::get_db_block]
set chain_count 16
set asynchronous_ports {rst_n apb_rst_n mbist_start}

# CLOCK DOMAINS
# A flop's domain is the clock port that its CLK pin reaches back through clock gates, buffers and inverters.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc source_of {net} {
    global source_cache
    if {[info exists source_cache($net)]} { return $source_cache($net) }
    set found ""
    if {[llength [$net getBTerms]]} {
        set found [[lindex [$net getBTerms] 0] getName]
    } else {
        set inst [driver_of $net]
        if {$inst ne "NULL"} {
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master]} {
                set found [source_of [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set found [source_of [[$inst findITerm A] getNet]]
            } else {
                set found "cell:[$inst getName]"
            }
        }
    }
    set source_cache($net) $found
    return $found
}

set flops {}
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} { lappend flops $inst }
    if {[regexp {^(SDFH|DFF)} $master]} { lappend registers $inst }
}
foreach register $registers {
    set domain($register) [source_of [[$register findITerm CLK] getNet]]
}
foreach flop $flops {
    if {$domain($flop) ni {clk apb_clk}} {
        error "[$flop getName] is clocked from '$domain($flop)', not from clk or apb_clk"
    }
}

# SYNCHRONIZERS
# A first stage has in the logic before its D, four gates deep at most, a register of the other domain or an
# asynchronous port, and its QN reaches one flop of its own domain. That flop follows it directly in the chain,
# so the first stage feeds nothing but its second stage and no chain ends on it.
proc is_foreign {flop} {
    global domain asynchronous_ports
    set nets [list [[$flop findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $asynchronous_ports} { return 1 }
            }
            set inst [driver_of $net]
            if {$inst eq "NULL"} continue
            if {[info exists domain($inst)]} {
                if {$domain($inst) ne $domain($flop)} { return 1 }
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set nets $next
    }
    return 0
}

array set follower {}
array set is_follower {}
foreach flop $flops {
    if {![is_foreign $flop]} continue
    set out [[$flop findITerm QN] getNet]
    if {$out eq "NULL"} continue
    set readers {}
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} continue
        set reader [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$reader getMaster] getName]]} {
            foreach next [[[$reader findITerm Y] getNet] getITerms] {
                if {![$next isOutputSignal]} { lappend readers [$next getInst] }
            }
        } else {
            lappend readers $reader
        }
    }
    set readers [lsort -unique $readers]
    set second [lindex $readers 0]
    if {[llength $readers] == 1 && [lsearch -exact $flops $second] >= 0 && $domain($second) eq $domain($flop)} {
        set follower($flop) $second
        set is_follower($second) 1
    }
}
puts "synchronizer first stages kept ahead of their second stage: [array size follower]"
foreach flop [array names follower] {
    puts "  [$flop getName] -> [$follower($flop) getName]"
}

# CHAINS BY LOCATION
# The APB domain has chain 0 to itself. The main domain's flops are cut into 5 columns by 3 rows of equal counts,
# one chain each, and each chain snakes through its region in 10 um bands from south to north.
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake {insts} {
    set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc split_even {items parts} {
    set size [llength $items]
    set pieces {}
    for {set i 0} {$i < $parts} {incr i} {
        lappend pieces [lrange $items [expr {$i * $size / $parts}] [expr {($i + 1) * $size / $parts - 1}]]
    }
    return $pieces
}

set apb {}
set main {}
foreach flop $flops {
    if {[info exists is_follower($flop)]} continue
    lassign [location $flop] x y
    if {$domain($flop) eq "apb_clk"} {
        lappend apb $flop
    } else {
        lappend main [list $x $y $flop]
    }
}
set regions {}
foreach column [split_even [lsort -integer -index 0 $main] 5] {
    foreach region [split_even [lsort -integer -index 1 $column] 3] {
        lappend regions [lmap entry $region { lindex $entry 2 }]
    }
}
set chains [list [snake $apb]]
foreach region $regions {
    lappend chains [snake $region]
}
if {[llength $chains] != $chain_count} {
    error "[llength $chains] chains built, $chain_count wanted"
}

# STITCHING
# SDFH has only QN, so each flop's QN drives the next SI and the chains invert.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$flop getName]"]
        $iterm connect $net
    }
    return $net
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order {}
    foreach flop [lindex $chains $chain] {
        lappend order $flop
        if {[info exists follower($flop)]} { lappend order $follower($flop) }
    }
    set net [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }

    # scan_out keeps its port buffer, which moves from the tie cell to the chain's last QN.
    set out [port_net "scan_out\[$chain\]"]
    set driver [driver_of $out]
    if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        [$driver findITerm A] connect $net
    } else {
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        $bterm disconnect
        $bterm connect $net
    }
    lappend lengths [llength $order]
}
puts "scan chains: $lengths"

# Tie cells that only fed the scan outputs are left without loads.
foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
    }
}
