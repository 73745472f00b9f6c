# Kit-update ECO on a signed-off level: banned drives swapped, the grown cells
# legalized among fixed neighbours, touched nets routed again, timing repaired
# with the new wire capacitance

set level $::env(LEVEL)
set build $::env(BUILD)
set update $::env(KIT_UPDATE)
source flow/settings/$level.tcl
set_thread_count $NUM_CORES

# Setup margin of the repair, for the wires that routing will change; rounds
# of routing after the first
set ECO_SETUP_MARGIN 10
set ECO_ROUTE_ROUNDS 2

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
if {[info exists ::env(ECO_TOOL_SETTINGS)]} {
  source $::env(ECO_TOOL_SETTINGS)
}
set_dont_use $DONT_USE_CELLS

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports

# The signed-off wires, extracted with the new capacitance before any cell
# changes, since the replacements' pins would touch those wires
extract_parasitics -ext_model_file $update/rcx_patterns.rules
write_spef $build/signed_off.spef

# Banned cells and their replacements
set replacement [dict create]
set channel [open $update/banned_cells.txt]
foreach {banned larger} [read $channel] {
  dict set replacement $banned $larger
}
close $channel

# Swap in place. Every replacement has the banned cell's pins, and half of
# them its width; the others grow by one to seven sites.
set swapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $replacement $name]} continue
  set master [$db findMaster [dict get $replacement $name]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $replacement $name] in the database"
  }
  $inst swapMaster $master
  lappend swapped $inst
}
puts "ECO: [llength $swapped] banned instances swapped"

# Timing of the swapped netlist on the signed-off wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach view_corner $corners {
  read_spef -corner $view_corner $build/signed_off.spef
}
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

# Repair only what the new capacitance breaks, on the extracted wires. Its
# buffers and resizes are the changes beyond the banned cells.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
remove_fillers
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
puts [format "ECO: before repair, setup slack %.1f, hold slack %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$electrical > 0} {
  repair_design
}
if {[sta::worst_slack -max] < $ECO_SETUP_MARGIN} {
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN {*}$ECO_REPAIR_OPTIONS
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 0
}

set changed [dict create]
foreach inst $swapped {
  dict set changed [$inst getName] $inst
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    dict set changed $name $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed $name $inst
  }
}
puts "ECO: $electrical electrical violations before repair; repair added $added instances and resized $resized"

# Changed cells are legalized with every other cell locked, so that no
# unchanged cell moves. Their nets lose their wires and are routed again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
dict for {name inst} $changed {
  dict set before $name [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {name inst} $changed {
  if {[dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "ECO: $moved changed instances moved in legalization"

proc destroy_wires {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}
puts "ECO: [destroy_wires [dict values $changed]] nets of changed instances to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# Violations the router leaves at a pin of an unchanged cell are cleared by
# routing the nets of that cell and of the markers once more.
proc route_violations {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [regexp -all -line {^violation type} $text]
}

proc marked_objects {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set insts {}
  set nets {}
  foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} $text] {
    set name [string map {\\ {}} $name]
    if {$kind eq "inst"} {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    } else {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return [list $insts $nets]
}

set report $build/reports/eco_route_drc.rpt
detailed_route -output_drc $report -verbose 1
for {set round 1} {$round <= $ECO_ROUTE_ROUNDS && [route_violations $report]} {incr round} {
  lassign [marked_objects $report] insts nets
  global_route -start_incremental

  # A changed cell on a marked net moves one site clear of its neighbours.
  set movers {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $changed [$inst getName]] && [lsearch -exact $movers $inst] < 0} {
        lappend movers $inst
      }
    }
  }
  if {[llength $movers]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set cells [get_cells [lmap inst $movers {$inst getName}]]
    set_placement_padding -instances $cells -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    lappend insts {*}$movers
  }
  set count [destroy_wires $insts]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "ECO: [route_violations $report] routing violations, [llength $movers] cells moved and $count nets routed again in round $round"
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
}
set violations [route_violations $report]
if {$violations} {
  write_db $build/eco_violations.odb
  error "eco: $violations routing violations left"
}

# Fill and final views
filler_placement $FILL_CELLS
check_placement -verbose
global_connect
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $update/rcx_patterns.rules
write_spef $build/final.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $build/final.spef
}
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
