# Tile power grid

# Connect the cell supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build Metal1 rails and Metal4 straps, which are the tile's supply pins for the top's Metal5 grid
define_pdn_grid -name tile -voltage_domains CORE -pins Metal4
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
pdngen
