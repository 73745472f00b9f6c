# Metal-only ECO: the edited nets of a routed DEF routed again, every other
# wire held in place

source flow/setup.tcl
set out $::env(OUT)
file mkdir $out
read_def $::env(DEF)
set block [ord::get_db_block]

# Edits
# The edits file calls these two on names as the database spells them
# (brackets escaped), and odb::dbNet_create for a new net.
set edited_nets [dict create]

proc disconnect_pin {inst_name pin_name} {
  set iterm [find_pin $inst_name $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "edit: $inst_name/$pin_name is on no net"
  }
  dict set ::edited_nets [$net getName] $net
  $iterm disconnect
}

proc connect_pin {inst_name pin_name net_name} {
  set iterm [find_pin $inst_name $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    error "edit: $inst_name/$pin_name is still on [[$iterm getNet] getName]"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "edit: no net $net_name"
  }
  dict set ::edited_nets $net_name $net
  $iterm connect $net
}

proc find_pin {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "edit: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "edit: $inst_name has no pin $pin_name"
  }
  return $iterm
}

source $::env(EDITS)
if {![dict size $edited_nets]} {
  error "edit: $::env(EDITS) changes no connection"
}
dict for {name net} $edited_nets {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "edit: $name is a special or supply net"
  }
}

# Held nets
# Every net outside the edits becomes special, its shapes special wires, so
# that both routers take them as fixed. The shapes come from the wire's shape
# iterator, which gives each segment with the half-width extension at its
# ends and the width of its rule or taper, and each via at its origin: the
# special wires then cover exactly what the regular wires covered. The
# bounds of the shapes must equal those of the wire, or the net stops the run.
proc hold_net {net shape iterator} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set bounds {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set direction [expr {[$shape getDX] >= [$shape getDY] ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          NONE $direction
      }
      set bounds [expand $bounds [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    set box [$wire getBBox]
    if {$bounds ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      error "eco route: the special wires of [$net getName] span $bounds, its wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

proc expand {bounds x0 y0 x1 y1} {
  if {![llength $bounds]} {
    return [list $x0 $y0 $x1 $y1]
  }
  lassign $bounds bx0 by0 bx1 by1
  return [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
}

set start [clock seconds]
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $edited_nets [$net getName]]} continue
  hold_net $net $shape $iterator
  incr held
}
puts "eco route: $held nets held as special wires in [expr {[clock seconds] - $start}] s"

# Route of the edited nets
dict for {name net} $edited_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
set report $out/route_drc.rpt
set start [clock seconds]
global_route -verbose
detailed_route -output_drc $report -verbose 1
puts "eco route: global and detailed route in [expr {[clock seconds] - $start}] s"

# Pins reached
# A pin counts as reached when a shape of its net's new wiring overlaps one
# of the pin's own shapes on the same layer.
proc iterm_boxes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [$box getBox]
      $transform apply $rect
      lappend boxes [list [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc bterm_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc wire_reaches {wire pin_boxes shape iterator} {
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set pieces [lmap box [$via getBoxes] {
        list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
      }]
    } else {
      set pieces [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach piece $pieces {
      lassign $piece layer x0 y0 x1 y1
      foreach pin_box $pin_boxes {
        lassign $pin_box pin_layer px0 py0 px1 py1
        if {$pin_layer eq $layer && $x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# One line a net: name, pins, pins reached
set channel [open $out/edited_nets.txt w]
dict for {name net} $edited_nets {
  set pins [concat [lmap iterm [$net getITerms] {iterm_boxes $iterm}] [lmap bterm [$net getBTerms] {bterm_boxes $bterm}]]
  set reached 0
  set wire [$net getWire]
  foreach pin_boxes $pins {
    if {$wire ne "NULL" && [wire_reaches $wire $pin_boxes $shape $iterator]} {
      incr reached
    }
  }
  puts $channel "$name [llength $pins] $reached"
}
close $channel

write_def $out/scratch.def
