# np_tile power grid

source $::env(FLOW_DIR)/np_tile/grid.tcl

# Connect every cell to the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the grid with its pins on M6
# The top reaches the M6 straps from its M7 straps over the tile.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Lay rails on M1 and M2 along the rows
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lay M5 straps a whole number of times across the tile
# The offset places the centre of each pair's first strap.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] dx] / $dbu}]
set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]
set core_y [expr {[[$block getCoreArea] yMin] / $dbu}]
set m5_first [lindex [m5_strap_centres $die_width] 0]
add_pdn_stripe -grid tile -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing \
    -pitch [m5_strap_pitch $die_width] \
    -offset [expr {$m5_first - $core_x}]

# Lay M6 straps, one pair every 8.64 um, out to the tile's east and west edges
set m6_first [expr {0.016 + 0.064 * round(($::m6_strap_pitch / 2 - 0.016) / 0.064)}]
add_pdn_stripe -grid tile -layer M6 -width $::m6_strap_width -spacing $::m6_strap_spacing \
    -pitch $::m6_strap_pitch \
    -offset [expr {$m6_first - $core_y}] -extend_to_boundary

# Join the layers
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
