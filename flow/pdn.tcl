source flow/setup.tcl
load_stage 2_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# BUMP MESH
# Bumps stand on a 50 um pitch from (25, 25), VDD and VSS in a checkerboard. Every 16 um pad has a VDD and a VSS
# strap under it on M9, and every pad row the same on M8, so a bump feeds its own net's strap directly.
set bump_pitch 50.0
set bump_first 25.0
set pair_spacing 4.0
set mesh_width 1.6
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set pair_half [expr {($pair_spacing + $mesh_width) / 2}]

# The offset places the centre line of each pair's VDD strap.
define_pdn_grid -name core -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $pair_spacing -pitch [expr {$bump_pitch / 2}] \
    -offset [expr {$bump_first - $pair_half - $core_x}] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $pair_spacing -pitch [expr {$bump_pitch / 2}] \
    -offset [expr {$bump_first - $pair_half - $core_y}] -starts_with POWER

# CORE STRAPS
# Signals keep most of M5 to M7: the straps take about 3% of M5 and M6 and 5% of M7.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.08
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
# The macros' supply pins run on M4 and are joined by M5 straps over each macro, tied into the core's M6.
define_pdn_grid -name macros -macro -cells $::env(MACROS) -halo {1.08 1.08 1.08 1.08} -voltage_domains Core
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
