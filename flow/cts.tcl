# Clock tree, then setup and hold repair at the slow and fast corners

source flow/setup.tcl
read_db $build/placed.odb
read_constraints
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS

# The platform's clock wire estimate is far more resistive than the layer
# that carries the trunks, and would make the tree too deep.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# The arrays stay on the clock net. The tree builder balances their clock
# pins with the flops (at the slow corner 232 to 247 ps against 212 to 236),
# where taking them off and joining them to register leaves after the tree
# put them 320 ps late.
if {[info exists CLOCK_HUB_DELAY_STAGES] && $CLOCK_HUB_DELAY_STAGES > 0} {
  source flow/hub_clock.tcl
  hub_delay_chain $CLOCK_HUB_DELAY_STAGES $CLOCK_HUB_DELAY_CELL
  detailed_placement
}
clock_tree_synthesis -max_slew $CTS_MAX_SLEW -max_skew $CTS_MAX_SKEW

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_reports cts_built

# Scan chains ordered again by the tree, before hold repair
source flow/scan_reorder.tcl
scan_reorder $build/reports
estimate_parasitics -placement
write_reports cts_reordered
source flow/hold_report.tcl
hold_report $build/reports/hold_endpoints.tsv $HOLD_SLACK_MARGIN

# Every port gets a buffer. Repair after this keeps them, but takes out those
# that placement put in, which left logic right at some pins.
buffer_ports -buffer_cell $PORT_BUFFER_CELL
repair_setup $SETUP_SLACK_MARGIN
repair_hold $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose

global_connect
check_supplies

estimate_parasitics -placement
write_reports cts

write_db $build/cts.odb
