# Global routing of one level

# Read the level with its tree, or the previous session's repair
# A level can route in several sessions, each of which routes every net afresh, repairs once and writes its
# own database and reports; flow/common/pick_session.tcl then takes the best of them. A second global route
# in one session leaves the parasitics estimate without routes to most pins.
set session $::env(GRT_SESSION)
set sessions $::env(GRT_SESSIONS)
set first [expr {$session == 1}]
set tag [expr {$sessions == 1 ? "grt" : "grt_session$session"}]
read_db $::env(BUILD_DIR)/[expr {$first ? "cts" : "grt_session[expr {$session - 1}]"}].odb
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
set grt_hold_repair 1
if {$::env(ROUTE_TCL) ne ""} {
  source $::env(ROUTE_TCL)
}
if {![info exists hold_floor]} {
  set hold_floor $slack_floor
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
if {$first && [info procs protect_block_pins] ne ""} {
  protect_block_pins
}

# Route globally
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: session $session of $sessions, before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Legalize the repair and route the changed nets again
proc reroute {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
}

# Repair slew and capacitance on the routed parasitics, then setup and hold at both corners
# A level routed in one session can ask for more than one round, where rerouting after repair lengthens
# long nets again. With several sessions, each repairs once. The top's fresh routes differ widely: before
# repair its sessions gave -4.4, -2.5 and -8.0 ns, with nets taken round a tile and an SRAM row to over
# 0.4 pF, and after repair -0.05, 0.00 and -5.1 ns.
set rounds [expr {$sessions == 1 ? $repair_rounds : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -global_routing
  repair_design {*}$design_repair_args
  reroute $::env(BUILD_DIR)/grt_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin
  if {$grt_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  }
  reroute $::env(BUILD_DIR)/grt_congestion_timing.rpt
  puts "grt: after repair round $round"
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

# Protect long gate nets with diodes
if {$grt_antenna_iterations > 0} {
  repair_antennas sg13g2_antennanp -iterations $grt_antenna_iterations
  global_connect
  check_placement -verbose
}
check_antennas -report_file $::env(BUILD_DIR)/${tag}_antennas.rpt

# Report
estimate_parasitics -global_routing
set report $::env(BUILD_DIR)/${tag}_timing.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 3 >> $report
puts "grt: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup -digits 3
set arrival_label grt
source flow/common/clock_arrivals.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Refuse to hand a level that misses timing to the detailed router
# With several sessions, each records its slack and floors, and the pick applies the floors to the best.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$sessions > 1} {
  set file [open $::env(BUILD_DIR)/$tag.slack w]
  puts $file [format "%.4f %.4f %.2f %.2f" [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $slack_floor $hold_floor]
  close $file
  write_db $::env(BUILD_DIR)/$tag.odb
  exit
}
if {$setup_slack < $slack_floor * 1e-9 || $hold_slack < $hold_floor * 1e-9} {
  write_db $::env(BUILD_DIR)/grt_unfinished.odb
  error [format "grt: setup %.3f ns, hold %.3f ns, below %.2f ns and %.2f ns: not routing in detail" \
    [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $slack_floor $hold_floor]
}

write_db $::env(BUILD_DIR)/grt.odb
