# Spare cells, placed and fixed before the function is placed

source flow/setup.tcl
read_db $build/scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/spares

# Floorplan for the planner: rows, what stands on them, and the group's cells
set floor [open $build/spares/floor.txt w]
set site [[lindex [$block getRows] 0] getSite]
puts $floor "site [$site getWidth] [$site getHeight]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $floor "row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]"
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    puts $floor "obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    puts $floor "obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach cell $SPARE_GROUP_CELLS {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell in the kit"
  }
  puts $floor "cell $cell [$master getWidth]"
}
close $floor

exec python3 flow/spare_plan.py --floor $build/spares/floor.txt --level $DESIGN_NAME \
  --limit $SPARE_COVER_LIMIT --out $build/spares/groups.csv >@ stdout

# Cells of the plan
# Every input of a group's gates is tied to its own TIELO, and every output
# is left open. The flop is clocked on the clock port's net and joins a scan
# chain when the chains are stitched, with D tied, so that an ECO that uses it
# adds no clock sink. It is not dont_touch, which would stop the tree builder.
set clock [[$block findBTerm $SPARE_CLOCK_PORT] getNet]
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set plan [open $build/spares/groups.csv]
gets $plan
gets $plan
set groups {}
while {[gets $plan line] >= 0} {
  lassign [split $line ,] group name cell x y orient
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  $inst setOrient [dict get {N R0 FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend groups $group $inst
}
close $plan

dict for {group insts} $groups {
  set low [odb::dbNet_create $block spare_${group}_low]
  set high [odb::dbNet_create $block spare_${group}_high]
  foreach inst $insts {
    set cell [[$inst getMaster] getName]
    if {[string match TIELO* $cell]} {
      [$inst findITerm L] connect $low
    }
    if {[string match TIEHI* $cell]} {
      [$inst findITerm H] connect $high
    }
  }
  foreach inst $insts {
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm D] connect $low
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
global_connect
check_supplies
puts "Spare cells: [llength [concat {*}[dict values $groups]]] in [dict size $groups] groups"

write_db $build/spares.odb
