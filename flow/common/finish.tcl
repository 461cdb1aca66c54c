# Final views of one level

# Read the routed level, repaired where the level has an ECO stage
read_db $::env(BUILD_DIR)/$::env(FINISH_FROM).odb
source flow/common/libraries.tcl
source flow/common/settings.tcl
set block [ord::get_db_block]

# Check that every net is routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "  [$net getName] has no wire"
    }
  }
}
if {$unrouted > 0} {
  error "finish: $unrouted nets have no wire"
}

# Give each net that shares its name with an instance a name of its own
# insert_buffer names the buffer and its output net alike where both are given one base name (the top's
# row-crossing buffers, detour4027 driving detour4027), which Verilog readers refuse and which makes the
# SPEF's node names ambiguous.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet ${name}_net[expr {$suffix ? $suffix : ""}]] ne "NULL"} {
    incr suffix
  }
  $net rename ${name}_net[expr {$suffix ? $suffix : ""}]
  incr renamed
}
puts "finish: $renamed nets renamed apart from their instances"

# Write the views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# Extract with the platform's rules
source flow/common/extract.tcl
write_extracted $::env(BUILD_DIR)/final.spef
read_extracted $::env(BUILD_DIR)/final.spef

# Time the flow constraints against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set report $::env(BUILD_DIR)/final_timing.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 3 >> $report
puts "finish: extracted timing"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Report the register clock arrivals
set arrival_label finish
source flow/common/clock_arrivals.tcl
