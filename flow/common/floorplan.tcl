# Floorplan of one level

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
source flow/common/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Size the outline and the rows
source $::env(FLOORPLAN_TCL)

# Lay tracks on the cells' pin grid
# The platform's make_tracks.tcl swaps the pitches of the horizontal and the vertical layers, so its tracks miss the
# cell pins. Every routing layer gets the site width (0.48 um) across and a ninth of the row height (0.42 um) up.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} {
    make_tracks [$layer getName] -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
}

# Apply the design settings, whose routing layers need the tracks
source flow/common/settings.tcl

# Place the pins
source flow/common/pins.tcl
source $::env(PINS_TCL)

# Remove the buffers that ABC added
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Swap flip-flops for their scan twins
# This must come before the power grid, because scan_replace crashes on IHP once the grid is built.
if {$::env(SCAN_REPLACE)} {
  scan_replace
}

# Build the power grid
source $::env(PDN_TCL)

# Report and write
report_design_area
report_worst_slack -max
report_tns
write_db $::env(BUILD_DIR)/floorplan.odb
