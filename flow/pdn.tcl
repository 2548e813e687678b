source flow/setup.tcl
load_stage 2_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# BUMP MESH
# The bumps stand on a 50 um grid centred on the die, VDD and VSS in a checkerboard, with every 16 um pad inside
# the die. M8 and M9 carry nothing but power, so each is a dense field of straps at the widest the rules allow
# (2 um) less a margin: a VDD and a VSS strap every 6.25 um, eight pairs to a bump pitch, so every pad covers at
# least two straps of its own net.
set bump_pitch 50.0
set pair_pitch 6.25
set mesh_width 1.8
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set bump_x [expr {$die_w / 2 - $bump_pitch * floor(($die_w / 2 - 8.0) / $bump_pitch)}]
set bump_y [expr {$die_h / 2 - $bump_pitch * floor(($die_h / 2 - 8.0) / $bump_pitch)}]

# A VDD strap is centred on every bump column and row, and a VSS strap half a pair pitch on. The offset gives a
# strap's centre.
proc strap_offset {bump core} {
    global pair_pitch
    set first [expr {$bump - $core}]
    return [expr {$first - $pair_pitch * floor($first / $pair_pitch)}]
}

define_pdn_grid -name core -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$pair_pitch / 2 - $mesh_width}] \
    -pitch $pair_pitch -offset [strap_offset $bump_x $core_x] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$pair_pitch / 2 - $mesh_width}] \
    -pitch $pair_pitch -offset [strap_offset $bump_y $core_y] -starts_with POWER

# CORE STRAPS
# Signals keep most of M5 to M7: the straps take about 4% of M5, 11% of M6 and 5% of M7.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.16

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart and the rules want 45; the pitch spreads them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the GDS wire rules; this pitch passes.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros' supply pins run on M4 and are joined by M5 straps over each macro, tied into the core's M6. The
# register files and payload RAMs draw 1.5 mW on 8 um widths, which the core's M6 and M7 pitches barely cross, so
# they get their own M6 and M7 straps down to the M8 field.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo {1.08 1.08 1.08 1.08} -voltage_domains Core
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# With a halo of 1.08 um the core's M5 straps stop 0.03 um short of the rail beside the tag RAM's top edge and the
# payload RAMs' bottom edges, so those rails had no via over the RAMs' widths (PDN-0257). A BUFx12f of the clock
# tree placed on the VDD rail over the tag RAM dropped 3.9% (sign-off on the layout of 8eabe69). A halo of 1.0 um
# on those edges lets the straps reach the rails.
define_pdn_grid -name tag_macro -macro -cells {fakeram7_64x256} \
    -halo {1.08 1.08 1.08 1.0} -voltage_domains Core
add_pdn_stripe -grid tag_macro -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_connect -grid tag_macro -layers {M4 M5}
add_pdn_connect -grid tag_macro -layers {M5 M6}

define_pdn_grid -name narrow_macros -macro -cells {fakeram7_64x28 fakeregfile_64x64} \
    -halo {1.08 1.0 1.08 1.08} -voltage_domains Core
add_pdn_stripe -grid narrow_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid narrow_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 3.072 -offset 0.768
add_pdn_stripe -grid narrow_macros -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.08
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}
add_pdn_connect -grid narrow_macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid narrow_macros -layers {M7 M8}

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
