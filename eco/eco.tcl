# Kit-update ECO on a signed-off level: banned drives swapped, the grown cells
# legalized among fixed neighbours, touched nets routed again, timing repaired
# on the sign-off's extraction until the release's margins hold

set level $::env(LEVEL)
set build $::env(BUILD)
set update $::env(KIT_UPDATE)
source flow/settings/$level.tcl
set_thread_count $NUM_CORES

# Margins that a round must reach on the sign-off's parasitics, setup at SS
# and hold at FF: the release's +25 ps and +5 ps with a guard for the
# difference between the flow's timing and the sign-off's (ECO_SETUP_MARGIN
# and ECO_HOLD_MARGIN in the settings)
set SETUP_MARGIN $ECO_SETUP_MARGIN
set HOLD_MARGIN $ECO_HOLD_MARGIN

# The repair aims past the margins by what routing and the new extraction
# take back. On release 1.0's layouts the first round, which routes the nets
# of every swapped cell again, cost endpoints within 20 ps of the worst up to
# 10.4 ps of setup (median 0) and 2.4 ps of hold (4.6 ps with 405 hold
# buffers added); a second round moved both by under 1 ps. The next round
# repairs what the allowance leaves.
set SETUP_ALLOWANCE 12
set HOLD_ALLOWANCE 3

# Repair rounds, each routed and extracted; routing rounds after the first
# for markers at pins; share of the instances that may change beyond the
# banned ones
set ECO_REPAIR_ROUNDS 3
set ECO_ROUTE_ROUNDS 2
set CHANGE_LIMIT 5.0

read_db $::env(START)

# Updated views: the kit's Liberty without the banned cells, the slice views
# of its own ECO, and the new wire values
set corners {SS FF}
define_corners {*}$corners
foreach view_corner $corners {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty -corner $view_corner [glob $update/lib/asap7sc7p5t_${group}_LVT_${view_corner}_nldm_*.lib]
  }
  foreach macro $ADDITIONAL_LEFS {
    read_liberty -corner $view_corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
  }
  foreach block $BLOCKS {
    read_liberty -corner $view_corner $::env(BLOCK_VIEWS)/${block}_$view_corner.lib
  }
}
source $update/setRC.tcl
set ECO_REPAIR_OPTIONS {}
set ECO_HOLD_OPTIONS {}
if {[info exists ::env(ECO_TOOL_SETTINGS)]} {
  source $::env(ECO_TOOL_SETTINGS)
}
set_dont_use $DONT_USE_CELLS

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports $build/logs

# Parasitics of the layout as it stands, by OpenROAD's own extractor with the
# kit update's rules and via resistances, as the sign-off extracts them
source flow/open_parasitics.tcl
proc open_extraction {name} {
  global build update corners BLOCKS
  write_def $build/$name.def
  set start [clock seconds]
  open_extract $build/$name.def $build/$name.spef $update/rcx_patterns.rules $update/setRC.tcl \
    [lmap block $BLOCKS {file join $::env(BLOCK_VIEWS) $block.lef}]
  puts "ECO: $name extracted in [expr {[clock seconds] - $start}] s"
  foreach corner $corners {
    read_spef -corner $corner $build/$name.spef
  }
}

proc slacks {} {
  format "setup %.1f, hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]
}

# The signed-off wires, extracted with the new capacitance before any cell
# changes, since the replacements' pins would touch those wires
open_extraction signed_off

# Instances of the start, fill left out, as the ECO check counts them
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master]} {
    dict set start_cells [$inst getName] [list $master [$inst getLocation]]
  }
}

# Banned cells and their replacements
set replacement [dict create]
set channel [open $update/banned_cells.txt]
foreach {banned larger} [read $channel] {
  dict set replacement $banned $larger
}
close $channel

# Swap in place. Every replacement has the banned cell's pins, and half of
# them its width; the others grow by one to seven sites.
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $replacement $name]} continue
  set master [$db findMaster [dict get $replacement $name]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $replacement $name] in the database"
  }
  $inst swapMaster $master
  dict set swapped [$inst getName] $inst
}
puts "ECO: [dict size $swapped] banned instances swapped"

# Timing of the swapped netlist on the signed-off wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set report $build/reports/eco_swapped.rpt
close [open $report w]
foreach command {
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_tns -min}
  {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
  {report_checks -path_delay min -group_path_count 3 -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report -append $command
}

# Changes beyond the banned cells against the start: added, removed, resized
# and moved instances, fill left out
proc count_changes {} {
  global block start_cells swapped CHANGE_LIMIT
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    dict set present $name 1
    if {[dict exists $swapped $name]} continue
    if {![dict exists $start_cells $name]} {
      incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne $master} {
      incr resized
    } elseif {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed 0
  dict for {name cell} $start_cells {
    if {![dict exists $present $name] && ![dict exists $swapped $name]} {
      incr removed
    }
  }
  set changed [expr {$added + $removed + $resized + $moved}]
  set share [expr {100.0 * $changed / [dict size $start_cells]}]
  puts [format "ECO: changed beyond the banned %d of %d instances (%.2f%%; added %d, removed %d, resized %d, moved %d), limit %.1f%%" \
    $changed [dict size $start_cells] $share $added $removed $resized $moved $CHANGE_LIMIT]
  if {$share >= $CHANGE_LIMIT} {
    error "eco: [format %.2f $share]% of the instances changed beyond the banned ones"
  }
}

# Master and place of every instance, to find what a repair changed
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Only the given cells are legalized, with every other cell locked, so that
# no unchanged cell moves.
proc legalize {insts {padding 0}} {
  set block [ord::get_db_block]
  set movers [dict create]
  foreach inst $insts {
    dict set movers [$inst getName] $inst
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movers [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$padding} {
    set cells [get_cells [dict keys $movers]]
    set_placement_padding -instances $cells -left $padding -right $padding
  }
  detailed_placement
  if {$padding} {
    set_placement_padding -instances $cells -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Violations the router leaves at a pin of an unchanged cell are cleared by
# routing the nets of that cell and of the markers once more
# (route_violations and marked_objects, with destroy_wires, in
# flow/route_changes.tcl).
source flow/route_changes.tcl

# Repair rounds. Each repairs what the last extraction misses, to the margins
# and the allowances, then legalizes and routes the changed cells, fills the
# rows and extracts again. The first round also routes the swapped cells.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
set setup_target [expr {$SETUP_MARGIN + $SETUP_ALLOWANCE}]
set hold_target [expr {$HOLD_MARGIN + $HOLD_ALLOWANCE}]
set changed_so_far $swapped
set met 0
for {set round 1} {$round <= $ECO_REPAIR_ROUNDS} {incr round} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts "ECO: round $round, before repair, [slacks]"
  remove_fillers
  global_route -start_incremental

  set before [cell_states]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  if {$electrical > 0} {
    repair_design
  }
  if {$setup < $setup_target} {
    repair_timing -setup -setup_margin $setup_target {*}$ECO_REPAIR_OPTIONS
  }
  if {$hold < $hold_target} {
    repair_timing -hold -hold_margin $hold_target -setup_margin $setup_target {*}$ECO_HOLD_OPTIONS
  }
  puts "ECO: round $round, $electrical electrical violations; after repair, estimated [slacks]"

  set changed [dict create]
  if {$round == 1} {
    set changed $swapped
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set changed $name $inst
    }
  }
  set changed_so_far [dict merge $changed_so_far $changed]
  count_changes
  if {[dict size $changed] == 0} {
    error "eco: round $round changed no cell, and the margins are still missed"
  }

  # Changed cells legalized; their nets lose their wires and are routed again
  set locations [dict map {name inst} $changed {$inst getLocation}]
  legalize [dict values $changed]
  set moved 0
  dict for {name inst} $changed {
    if {[dict get $locations $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "ECO: round $round, $moved of [dict size $changed] changed instances moved in legalization"
  puts "ECO: round $round, [destroy_wires [dict values $changed]] nets of changed instances to route again"
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

  set report $build/reports/eco_route_drc.rpt
  set violations [route_changes $changed_so_far $report $ECO_ROUTE_ROUNDS "ECO: round $round"]
  if {$violations} {
    write_db $build/eco_violations.odb
    error "eco: $violations routing violations left in round $round"
  }

  filler_placement $FILL_CELLS
  check_placement -verbose
  global_connect
  open_extraction routed
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts "ECO: round $round, after routing and extraction, [slacks]"
  if {$setup >= $SETUP_MARGIN && $hold >= $HOLD_MARGIN} {
    set met 1
    break
  }
}
if {!$met} {
  write_db $build/eco_margins.odb
  error "eco: margins missed after $ECO_REPAIR_ROUNDS rounds, [slacks] against setup $SETUP_MARGIN and hold $HOLD_MARGIN"
}

# Final views. The last extraction is of exactly this layout.
write_db $build/final.odb
file rename -force $build/routed.def $build/final.def
file rename -force $build/routed.spef $build/final.spef
write_verilog $build/final.v
set report $build/reports/final.rpt
close [open $report w]
foreach command {
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_tns -min}
  {report_design_area}
  {report_checks -path_delay max -group_path_count 5 -fields {fanout slew} -digits 1}
  {report_checks -path_delay min -group_path_count 5 -fields {fanout slew} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_cell_usage}
} {
  tee -file $report -append $command
}
