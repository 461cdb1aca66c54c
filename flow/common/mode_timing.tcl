# Timing of one sign-off mode

read_db $::env(DATABASE)
source flow/common/libraries.tcl
source flow/common/settings.tcl
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

# Report the worst paths at the slow corner and the worst hold paths at the fast one
set report $::env(REPORT)
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -digits 3 >> $report
puts "mode $::env(MODE)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
