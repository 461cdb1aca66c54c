# Top congestion estimate

read_db $::env(BUILD_DIR)/place.odb
source flow/common/libraries.tcl
source flow/common/settings.tcl
read_sdc $::env(SDC)

# Derate the lower layers as the detailed router will need them
# Metal2 carries the cell pins' access and Metal3 most short wires, so they keep less room for global routes.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Route globally without giving up on overflow, so that the report shows where it is
set report $::env(BUILD_DIR)/congestion.rpt
global_route -allow_congestion -congestion_report_file $report -verbose

# Report timing on the estimated routes
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $::env(BUILD_DIR)/congestion_timing.rpt
report_worst_slack -max
report_tns -max
report_wire_length -net * -global_route -summary
