# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 and M6 straps cross the logic and
# the macros, sparse M7 straps join M6 to the M8 and M9 mesh, and the chip's
# bumps land on M9, which becomes the block's supply pins.
# Release 3.0 draws about the power of 2.1 from 54,675 um2 of L in place of
# 67,500 um2, 23% more a um2. The M8 and M9 mesh, which carries power alone,
# tightens its pitch in step, from 8.0 to 6.4 um. The M5 to M7 straps keep
# 2.1's pitch, since they share their layers with the signals that cross the
# arms.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.2 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.2 -pitch 6.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the kit's cut spacing on V6 and the wire rules
# on V8, so these two take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The straps stop short of the notch edges, so that the scheduler pins there
# keep their tracks. A keep-out above the rails holds them back while the
# grid is built. The gap still lets the top rail of the south-east arm, two
# rows below the notch, take its vias.
set strap_gap [expr {round(0.45 * $dbu)}]
set keep_out {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 3} continue
    lappend keep_out [odb::dbObstruction_create $block $layer \
        [expr {$notch_x - $strap_gap}] [expr {$notch_y - $strap_gap}] [$die xMax] [$die yMax]]
}

# MACRO GRID
# The macros' supply pins are M4 stripes. Over each macro, M5 straps every
# 1.08 um take their current up to the M6 straps of the core grid, because
# the core grid's 5.4 um pitch gave a regfile only one or two straps a net.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.420 -pitch 1.08 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach obstruction $keep_out {
    odb::dbObstruction_destroy $obstruction
}
