# Top power grid

# Connect the cell, tile and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay TopMetal1 tracks, which the straps snap to although no signal uses the layer
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Build Metal1 rails under TopMetal1 straps, which are the top's supply pins
# TopMetal2 stays free for the chip, so the rails reach TopMetal1 through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
# Keep the stack at four cuts a layer
# At five cuts its vias take the same generated names as the tile's own Metal1 to Metal4 vias, and the GDS
# stream-out merges the two cells, which gives the top's Via3 the tile's wider Metal4 pad, 0.18 um beyond the
# pad that the router saw (M4.b).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Cross the SRAMs' upright Metal4 supply bars with Metal5 straps
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Cross the tiles' Metal4 straps the same way
# The two nets' straps take a tenth of the Metal5 tracks, the only ones that signals have over a tile.
# The eight straps keep 25.3 um from the tile's north and south edges, where its pins lie on Metal2: at an
# offset of 10 um a strap ran 1.6 um inside the north edge, and a net routed over the tile to a pin beyond
# it could only reach the pin across the strap (three shorts).
define_pdn_grid -name tile -macro -cells bsc_tile -voltage_domains CORE \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid tile -layer Metal5 -width 2.0 -pitch 40.0 -offset 26.32
add_pdn_connect -grid tile -layers {Metal4 Metal5}
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen
