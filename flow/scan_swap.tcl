source flow/setup.tcl
load_stage 3_pdn

# SCAN FLOPS
# Every DFFHQNx* is rebuilt as its SDFHx* twin under the same name, on the same CLK, D and QN nets, with SE on
# scan_en; SI is joined when the chains are stitched. The reset synchronizers' flops (DFFASRHQN) have no scan
# twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $enable
    incr swapped
}
puts "scan flops: $swapped"
set left [get_cells -quiet -filter "ref_name =~ DFFHQ*"]
if {[llength $left]} {
    error "[llength $left] flops have no scan twin"
}

save_stage 4_scan
