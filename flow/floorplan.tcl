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
foreach region $pin_regions {
    lassign $region edge low high names
    set_io_pin_constraint -region $edge:$low-$high -pin_names $names
}
lassign $clock_pin name layer x y
place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# TAP CELLS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row piece too short for a tap cell, such as a sliver beside a macro, is closed to placement.
set block [ord::get_db_block]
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
