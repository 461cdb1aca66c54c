# Placement of one level

# Read the floorplan
read_db $::env(BUILD_DIR)/floorplan.odb
source flow/common/libraries.tcl
source flow/common/settings.tcl
read_sdc $::env(SDC)
set timing_repair_args {}
source $::env(PLACE_TCL)
set block [ord::get_db_block]

# Place globally
set placement_args [list -density $place_density]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# Stitch the scan chains by location
if {$::env(SCAN_CHAINS) > 0} {
  source flow/common/scan_chains.tcl
}

# Buffer nets that the level routes round its blocks
if {[info procs buffer_detours] ne ""} {
  buffer_detours
}

# Buffer the ports
buffer_ports -inputs -outputs

# Give each tied pin a tie cell of its own next to it
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup, so that placement is judged on the paths that sizing can't mend
repair_timing -setup {*}$timing_repair_args

# Connect the supplies of the cells that placement added
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing of the flow constraints, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
set report $::env(BUILD_DIR)/place_timing.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 3 -digits 3 >> $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(BUILD_DIR)/place.odb
