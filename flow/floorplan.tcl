source flow/setup.tcl
read_verilog $build/1_synth.v
link_design $top
read_sdc $::env(FLOW_SDC)
source $build/floorplan_plan.tcl

# OUTLINE
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl
wire_values

# MACROS
foreach place $macro_places {
    lassign $place name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Global placement keeps ordinary cells out of the strip in front of each macro's pins, which is left for the hold
# buffers that each input will need; repair and legalisation may still use it.
foreach room $hold_rooms {
    create_blockage -region $room -soft
}

# PINS
# Every signal pin is placed where the pin table has it, so that the top's wiring to the block holds from one
# netlist to the next. place_pin centres a shape on its location and rounds an odd length up, which makes an M7 pin
# 0.001 um longer and on the south edge moves its place in the DEF. Such a shape is drawn again as the plan gives it.
set block [ord::get_db_block]
set redrawn 0
foreach place $pin_places {
    lassign $place name layer x y size rect
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $rect} {
        set shape_layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $shape_layer {*}$rect
        incr redrawn
    }
}
puts "pins placed from the table: [llength $pin_places], shapes drawn again: $redrawn"
lassign $clock_pin name layer x y
place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary

# TAP CELLS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row piece too short for a tap cell, such as a sliver beside a macro, is closed to placement.
set dbu [$block getDbUnitsPerMicron]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend tapped [$box yMin] [$box xMin]
    }
}
set closed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set inside 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set inside 1; break }
        }
    }
    if {!$inside} {
        create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {$y / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr closed
    }
}
puts "rows closed for want of a tap: $closed"

save_stage 2_floorplan
