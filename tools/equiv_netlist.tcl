source flow/setup.tcl
read_db $build/$::env(EQUIV_STAGE).odb

# SCAN OUTPUTS OFF
# The RTL ties them low and the layout drives them from the chains, so both designs lose them.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
