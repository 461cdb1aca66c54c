# Global routing of one level

# Read the level with its tree
read_db $::env(BUILD_DIR)/cts.odb
source flow/common/libraries.tcl
source flow/common/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set setup_margin 0.0
set hold_margin 0.05
set antenna_iterations 5
set grt_antenna_iterations 5
set slack_floor -0.1
set layer_adjustments {}
set repair_rounds 1
set design_repair_args {}
if {$::env(ROUTE_TCL) ne ""} {
  source $::env(ROUTE_TCL)
}

# Reserve tracks on each layer
# Metal2 carries the pin access of every cell. Metal3 keeps a large reserve only where Metal5 takes the long wires.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set bottom_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < $bottom_level || $level > $top_level} {
    continue
  }
  set adjustment 0.15
  if {$level == 2} {
    set adjustment 0.65
  } elseif {$level == 3 && $top_level >= 5} {
    set adjustment 0.5
  }
  if {[dict exists $layer_adjustments [$layer getName]]} {
    set adjustment [dict get $layer_adjustments [$layer getName]]
  }
  set_global_routing_layer_adjustment [$layer getName] $adjustment
}

# Protect the level's block pins with diodes
if {[info procs protect_block_pins] ne ""} {
  protect_block_pins
}

# Route globally
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Repair slew and capacitance on the routed parasitics, then setup and hold at both corners
# A level can ask for more than one round, where rerouting after repair lengthens long nets again.
for {set round 1} {$round <= $repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  repair_design {*}$design_repair_args
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/grt_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/grt_congestion_timing.rpt
  puts "grt: after repair round $round"
  report_worst_slack -max
  report_worst_slack -min
}

# Protect long gate nets with diodes
if {$grt_antenna_iterations > 0} {
  repair_antennas sg13g2_antennanp -iterations $grt_antenna_iterations
  global_connect
  check_placement -verbose
}
check_antennas -report_file $::env(BUILD_DIR)/grt_antennas.rpt

# Report
estimate_parasitics -global_routing
set report $::env(BUILD_DIR)/grt_timing.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 3 >> $report
puts "grt: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Refuse to hand a level that misses timing to the detailed router
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < $slack_floor * 1e-9 || $hold_slack < $slack_floor * 1e-9} {
  write_db $::env(BUILD_DIR)/grt_unfinished.odb
  error [format "grt: setup %.3f ns, hold %.3f ns, below %.2f ns: not routing in detail" \
    [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $slack_floor]
}

write_db $::env(BUILD_DIR)/grt.odb
