# Global route, and setup and hold repair on its wires

source flow/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT

file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_reports global_route_first

# Repair moves cells, so their nets are routed again.
global_route -start_incremental
repair_design
repair_setup $SETUP_SLACK_MARGIN
repair_hold $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

global_connect
check_supplies

estimate_parasitics -global_routing
write_reports global_route

write_db $build/global_route.odb
