# Changed cells of a routed layout legalized among locked neighbours and their
# nets routed again, for the post-route repair and the kit-update ECO

# Cells added or resized since the masters were noted: a dict of name to inst
proc changed_cells {masters} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  return $changed
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Changed cells are legalized with every other cell locked, so that no
# unchanged cell moves. Returns how many changed cells moved.
proc legalize_changed {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $moved
}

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

# Detailed route of the nets without wires, and passes that clear what it
# leaves at the pins of unchanged cells: a changed cell on a marked net moves
# one site clear of its neighbours, and the nets of the marked cells and the
# marked nets are routed once more. Returns the violations left after the
# last pass.
proc route_changes {changed report rounds label} {
  set block [ord::get_db_block]
  detailed_route -output_drc $report -verbose 1
  for {set pass 1} {$pass <= $rounds && [route_violations $report]} {incr pass} {
    lassign [marked_objects $report] insts nets
    global_route -start_incremental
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
      set cells [get_cells [lmap inst $movers {string map {\\ {}} [$inst getName]}]]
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
    puts "$label: [route_violations $report] routing violations, [llength $movers] cells moved and $count nets routed again in pass $pass"
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
  }
  return [route_violations $report]
}
