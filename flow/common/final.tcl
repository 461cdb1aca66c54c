# Final views of one level

# Read the routed level and add its fill
read_db $::env(BUILD_DIR)/routed.odb
source flow/common/libraries.tcl
source flow/common/settings.tcl
source flow/common/fill_db.tcl
puts "final: [add_fill $::env(BUILD_DIR)/routed_fill.tsv] fill shapes in the database"

# Write the views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# Extract with the fill grounded
ground_fill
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
puts "final: extracted timing with the fill"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Report the register clock arrivals
set arrival_label final
source flow/common/clock_arrivals.tcl
