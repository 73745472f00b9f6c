# Pins of the slot as the table of a level has them (flow/slot_pins.py)
# Every signal pin must stand in the table once, and every entry must name a
# pin; each gets exactly its rectangle on its layer, fixed.
proc place_slot_pins {table} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set channel [open $table]
  set placed 0
  set names {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} continue
    lassign [split $line ,] name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
      error "slot pins: $name of $table is no pin of the design"
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    $bpin setPlacementStatus FIRM
    lappend names $name
    incr placed
  }
  close $channel
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $names} {
      error "slot pins: [$bterm getName] is missing from $table"
    }
  }
  puts "slot pins: $placed pins placed from $table"
}
