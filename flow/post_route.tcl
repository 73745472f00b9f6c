# Post-route repair on the sign-off's parasitics
# The routed layout is extracted by OpenROAD's own extractor, as the sign-off
# extracts it, and timed at the slow and the fast corner. Where setup or hold
# is short of the release's margins, the stage repairs on those parasitics,
# legalizes the changed cells among locked neighbours, routes their nets
# again and extracts once more, for at most POST_ROUTE_ROUNDS rounds.

source flow/setup.tcl
source flow/open_parasitics.tcl
source flow/route_changes.tcl
read_db $build/routed.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
file mkdir $build/reports $build/post_route

# The release asks +10 ps of setup and +5 ps of hold at the sign-off. Both
# are timed here on the sign-off's parasitics, so the allowance only covers
# what routing the changed nets moves (POST_ROUTE_SETUP_MARGIN and
# POST_ROUTE_HOLD_MARGIN in the settings).
set block_lefs [lmap block $BLOCKS {file normalize [block_lef $block]}]
proc extract_and_time {name} {
  write_def $::build/post_route/$name.def
  open_extract $::build/post_route/$name.def $::build/post_route/$name.spef \
    $::kit_rules $::kit_layer_values $::block_lefs
  foreach view_corner $::corners {
    read_spef -corner $view_corner $::build/post_route/$name.spef
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "post-route %s: setup slack %.1f ps, hold slack %.1f ps" $name $setup $hold]
  return [list $setup $hold]
}

lassign [extract_and_time routed] setup hold
set added_total 0
set resized_total 0
for {set round 1} {$round <= $POST_ROUTE_ROUNDS && ($setup < $POST_ROUTE_SETUP_MARGIN || $hold < $POST_ROUTE_HOLD_MARGIN)} {incr round} {
  set masters [cell_masters]
  global_route -start_incremental
  if {$setup < $POST_ROUTE_SETUP_MARGIN} {
    repair_setup $POST_ROUTE_SETUP_MARGIN
  }
  if {$hold < $POST_ROUTE_HOLD_MARGIN} {
    repair_hold $POST_ROUTE_HOLD_MARGIN
  }
  set changed [changed_cells $masters]
  set added 0
  dict for {name inst} $changed {
    if {![dict exists $masters $name]} {
      incr added
    }
  }
  set resized [expr {[dict size $changed] - $added}]
  incr added_total $added
  incr resized_total $resized
  set moved [legalize_changed $changed]
  set nets [destroy_wires [dict values $changed]]
  puts "post-route round $round: $added cells added, $resized resized, $moved moved in legalization, $nets nets to route again"
  global_route -end_incremental -congestion_report_file $build/reports/post_route_congestion.rpt
  set violations [route_changes $changed $build/reports/post_route_drc.rpt 2 "post-route round $round"]
  if {$violations} {
    write_db $build/repaired_violations.odb
    error "post-route: $violations routing violations left in round $round"
  }
  lassign [extract_and_time round$round] setup hold
}
puts [format "post-route: %d cells added and %d resized in all; setup slack %.1f ps (margin %s), hold slack %.1f ps (margin %s)" \
  $added_total $resized_total $setup $POST_ROUTE_SETUP_MARGIN $hold $POST_ROUTE_HOLD_MARGIN]
if {$setup < 0 || $hold < 0} {
  error "post-route: timing fails on the sign-off's parasitics"
}
write_reports post_route
write_db $build/repaired.odb
