# Repair and detailed placement

source flow/setup.tcl
read_db $build/stitched.odb
read_constraints
check_constraints
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

estimate_parasitics -placement
repair_design
repair_setup $SETUP_SLACK_MARGIN
detailed_placement

# Legalizing moves the new repeaters off the slices and arrays and can
# stretch their wires, so timing is repaired once more on legal places.
estimate_parasitics -placement
repair_setup $SETUP_SLACK_MARGIN
detailed_placement
check_placement -verbose

# New buffers on their supplies
global_connect
check_supplies

# Placed figures
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/placed.rpt
close [open $report w]
foreach command {
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_design_area}
  {report_cell_usage}
  {report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report -append $command
}

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
