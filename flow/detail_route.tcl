# Detailed route

source flow/setup.tcl
read_db $build/global_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS

file mkdir $build/reports
set report $build/reports/route_drc.rpt
detailed_route -output_drc $report -verbose 1

# A route with violations left stops the flow. Its database is kept apart
# for a look, so that no later stage takes it.
set channel [open $report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$violations} {
  write_db $build/routed_violations.odb
  error "route: $violations violations left, listed in $report"
}
write_db $build/routed.odb
