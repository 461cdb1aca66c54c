# Clock tree of one level

# Read the placed level
read_db $::env(BUILD_DIR)/place.odb
source flow/common/libraries.tcl
source flow/common/settings.tcl
read_sdc $::env(SDC)
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
set setup_margin 0.0
set hold_margin 0.05
set timing_repair_args {}
source flow/common/clock_build.tcl
if {$::env(CTS_TCL) ne ""} {
  source $::env(CTS_TCL)
}

# Build the tree
# A level can split its clock into branches first, and name the nets that the tree builder buffers.
repair_clock_inverters
if {[info procs prepare_clock_tree] ne ""} {
  prepare_clock_tree
}
set cts_args [list -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance -repair_clock_nets]
if {[info exists cts_branch_distance]} {
  lappend cts_args -branching_point_buffers_distance $cts_branch_distance
}
if {[info exists cts_buffers]} {
  lappend cts_args -buf_list $cts_buffers
}
if {[info exists cts_ndr]} {
  lappend cts_args -apply_ndr $cts_ndr
}
if {[info exists cts_dummy_loads] && !$cts_dummy_loads} {
  lappend cts_args -dont_use_dummy_load
}
if {[info exists cts_nets]} {
  lappend cts_args -clk_nets $cts_nets
}
# A level that builds every clock net itself names none
if {![info exists cts_nets] || $cts_nets ne ""} {
  clock_tree_synthesis {*}$cts_args
}
set_propagated_clock [all_clocks]

# Legalize the tree buffers
# A level can then move some of them again, and they are legalized once more.
global_connect
detailed_placement
if {[info procs place_clock_tree] ne ""} {
  place_clock_tree
  detailed_placement
}

# Set the level's branch offsets
if {[info procs balance_clock_tree] ne ""} {
  balance_clock_tree
  global_connect
  detailed_placement
  fix_clock_tree
}

# Time the ports against the built tree
# The SDC takes its port budgets from the mean register arrival once ::clock_tree_built is set, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
set tree_report $::env(BUILD_DIR)/cts_tree.rpt
report_cts -out_file $tree_report
puts "cts: before repair"
report_clock_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance after the tree, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$timing_repair_args
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$timing_repair_args

# Legalize the repair
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Report and write
estimate_parasitics -placement
set report $::env(BUILD_DIR)/cts_timing.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 3 >> $report
puts "cts: after repair"
report_clock_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
set arrival_label cts
source flow/common/clock_arrivals.tcl
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(BUILD_DIR)/cts.odb
