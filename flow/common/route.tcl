# Detailed routing of one level

# Read the globally routed level
read_db $::env(BUILD_DIR)/grt.odb
source flow/common/libraries.tcl
source flow/common/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_iterations 5
set route_iterations 64
if {$::env(ROUTE_TCL) ne ""} {
  source $::env(ROUTE_TCL)
}

# Fill the rows
# Fill goes in before the router, which then sees its rails. The kit's decap cells break M1.b, so only plain fill is used.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail
set drc_report $::env(BUILD_DIR)/route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

# Repair antennas that the detailed wires brought, and route again
set round 0
while {[check_antennas] > 0 && $round < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations $antenna_iterations
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  incr round
}
set antennas [check_antennas -report_file $::env(BUILD_DIR)/route_antennas.rpt]

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $markers DRC markers and $antennas antenna violations after detailed routing"

# Report timing on the global-route estimate, before extraction
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area

# Keep a route that did not converge under another name, so that no later stage takes it
if {$markers > 0 || $antennas > 0} {
  write_db $::env(BUILD_DIR)/route_unfinished.odb
  error "route: $markers DRC markers and $antennas antenna violations left, see $drc_report"
}
write_db $::env(BUILD_DIR)/route.odb
