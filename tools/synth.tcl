set platform $::env(PLATFORM_DIR)
set out $::env(BUILD)
file mkdir $out

# LIBRARIES
# Standard cells come first, since the first library sets the time unit (ps), and the macros last.
foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# Every flop needs an SDFH scan twin for the swap after the floorplan, so DFFHQx4 and the negative-edge flops
# are barred. No latch or scan cell is inferred, and clock gates come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF*}
if {$::env(SYNTH_DONT_USE) ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE)
}

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
set_design_rules -same_polarity

# Registers keep their RTL names and none is merged, so the layout can be held to the RTL register by register.
set_register_policy keep
set_keep_registers

# CONSTRAINTS
set_thread_count $::env(THREADS)
read_sdc -read_dir constraints -read_dir /opt/signoff $::env(FLOW_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/1_synth_stages
report_results
report_cell_usage > $out/1_synth_cells.rpt
report_design_area > $out/1_synth_area.rpt
report_checks -path_count 20 > $out/1_synth_paths.rpt
write_netlist $out/1_synth.v
