# Weight tile settings

LEVELS += bsc_tile

# Design and constraints
bsc_tile_DESIGN = designs/bsc_tile.json
bsc_tile_TOP = bsc_tile
bsc_tile_SDC = constraints/bsc_tile/flow.sdc
bsc_tile_MODES = func shift

# Floorplan
bsc_tile_CORE_UTILIZATION = 58
bsc_tile_ASPECT_RATIO = 1.5
bsc_tile_FLOORPLAN_TCL = flow/bsc_tile/floorplan.tcl
bsc_tile_PINS_TCL = flow/bsc_tile/pins.tcl
bsc_tile_PDN_TCL = flow/bsc_tile/pdn.tcl
bsc_tile_SCAN_CHAINS = 2

# Placement
bsc_tile_PLACE_TCL = flow/bsc_tile/place.tcl

# Picture colours, in order: lane 0, lane 1, record and epoch, output, clock gates, valid and reset
bsc_tile_PICTURE_GROUPS = {g_lane*0*} {g_lane*1*} {record* u_?* v_?* gain_* serving* tag*} {g_pack* wt_*} \
                          {*u_cell} {valid* u_reset_sync*}
