# Libraries, constraints and wire values that every layout stage reads.
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set top $::env(TOP)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Placement times the slow corner alone. The clock tree and later stages set timing_corners to SS and FF first, so
# that hold is repaired at the fast corner; the macros have one view, which serves both.
if {![info exists timing_corners]} {
    set timing_corners {SS}
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set scene [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty {*}$scene $platform/lib/NLDM/$macro.lib
    }
}

# Fractional-drive cells crowd the pins, and scan, latch and clock-gate cells come only from the RTL or the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL* ICG*}

proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_sdc $::env(FLOW_SDC)
    wire_values
}

proc wire_values {} {
    global platform
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops grid analysis; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Setup repair hangs a scan input at the end of the buffer tree that it builds on a busy flop output, up to five
# cells deep, where a chain can no longer be traced. Each such input goes back onto the flop's own output net. This
# is done on the placement alone, before the tree, so that hold repair later pads the direct paths it leaves.
proc rehang_scan_inputs {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set scan_input [$inst findITerm SI]
        set net [$scan_input getNet]
        if {$net eq "NULL"} continue
        set source $net
        set inverted 0
        while 1 {
            set driver NULL
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
            set inverted [expr {$inverted ^ [string match INV* [[$driver getMaster] getName]]}]
            set source [[$driver findITerm A] getNet]
        }
        if {$source eq $net || $inverted || $driver eq "NULL" || ![regexp {^(SDFH|DFF)} [[$driver getMaster] getName]]} continue
        $scan_input disconnect
        $scan_input connect $source
        incr moved
    }
    puts "scan inputs hung back on their flop's output: $moved"
}
