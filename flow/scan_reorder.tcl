# Scan chains reordered on the clock tree
# Sourced by the clock tree stage once the tree is built and timed, before
# hold repair. The stitch orders each chain by place, before there is a tree,
# so that neighbours in a chain often hang on leaves of the tree that part
# high up. A hop between them then needs hold buffers, since the derates
# take 5% early and 5% late of the clock path that the two flops do not
# share. Each chain keeps its flops, its first and last flop, its scan ports
# and its clock; flow/scan_order.py orders the flops between the ends by the
# tree, and here the scan inputs are connected again in that order.

proc scan_net_loads {net {inverted 0}} {
  # Scan inputs and output ports that a net reaches through the buffers and
  # inverters that repair put on it, each with the inversion on its way
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $inverted]
      }
    } elseif {[scan_repeater $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_net_loads [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$::SCAN_OUT_PORT\\\[*" [$bterm getName]]} {
      lappend found [list $bterm $inverted]
    }
  }
  return $found
}

proc scan_term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc scan_reaches_block {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {[scan_repeater [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [scan_reaches_block [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

proc scan_repeater {master} {
  expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}

proc scan_clock_path {iterm} {
  # Cells from the clock's root down to the one that drives the pin
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend path [$inst getName]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set source [$inst findITerm $input]
    if {$source eq "NULL"} break
    set net [$source getNet]
  }
  return [lreverse $path]
}

proc scan_pin {inst pin} {
  get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "lib_pin_name == $pin"
}

proc scan_reorder {reports} {
  global SCAN_IN_PORT SCAN_OUT_PORT
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Chains as stitched, from each scan input to its scan output
  set chains {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^$SCAN_IN_PORT\\\[(\\d+)\\\]\$" $name -> index]} continue
    set order {}
    set loads [scan_net_loads [$bterm getNet]]
    # Chains of the hardened blocks pass through the level from port to
    # block and are not the level's own.
    if {[scan_reaches_block [$bterm getNet]]} continue
    while {1} {
      if {[llength $loads] != 1} {
        set last [expr {[llength $order] ? "[[lindex $order end] getName]/QN" : "the scan input"}]
        error "scan reorder: chain $index reaches [llength $loads] scan inputs or ports from $last: [lmap entry $loads {scan_term_name [lindex $entry 0]}]"
      }
      lassign [lindex $loads 0] load inverted
      if {[string match *dbBTerm* $load]} {
        if {![string match "$SCAN_OUT_PORT\\\[$index\\\]" [$load getName]]} {
          error "scan reorder: chain $index ends at [$load getName]"
        }
        break
      }
      # A flop's scan input is joined to the previous output directly, which
      # would drop an odd inversion on the way.
      if {$inverted} {
        error "scan reorder: the way into [[$load getInst] getName]/SI inverts"
      }
      set inst [$load getInst]
      lappend order $inst
      set loads [scan_net_loads [[$inst findITerm QN] getNet]]
    }
    dict set chains $index $order
  }

  # Arrival at the fast corner, where hold is repaired, at each flop and at
  # the output of each cell of the tree. An inverting cell of the tree
  # passes the clock's rise as a fall.
  set flops [open $reports/scan_flops.tsv w]
  set nodes [open $reports/scan_tree.tsv w]
  set seen {}
  dict for {index order} $chains {
    foreach inst $order {
      set path [scan_clock_path [$inst findITerm CLK]]
      lassign [$inst getLocation] x y
      set arrival [get_property [scan_pin $inst CLK] arrival_min_rise]
      puts $flops [join [list $index [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {$arrival}] [join $path ,]] \t]
      set inverted 0
      foreach cell $path {
        set master [[[$block findInst $cell] getMaster] getName]
        if {[regexp {^(INV|CKINVDC)} $master]} {
          set inverted [expr {!$inverted}]
        }
        if {[dict exists $seen $cell]} continue
        dict set seen $cell 1
        set pin [get_pins -quiet [string map {\\ {}} $cell]/[expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[llength $pin]} {
          puts $nodes "$cell\t[get_property $pin [expr {$inverted ? "arrival_min_fall" : "arrival_min_rise"}]]"
        }
      }
    }
  }
  close $flops
  close $nodes

  set output [exec python3 flow/scan_order.py --flops $reports/scan_flops.tsv --nodes $reports/scan_tree.tsv \
    --order $reports/scan_order.tsv --hops $reports/scan_hops]
  puts $output

  # Scan inputs connected again in the new order. The first flop keeps its
  # scan input and the last its scan output.
  set channel [open $reports/scan_order.tsv]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set moved 0
  foreach line $lines {
    set names [lassign [split $line \t] index]
    set old [lmap inst [dict get $chains $index] {$inst getName}]
    if {[lsort $old] ne [lsort $names] || [lindex $old 0] ne [lindex $names 0] || [lindex $old end] ne [lindex $names end]} {
      error "scan reorder: chain $index came back with other flops or ends"
    }
    foreach previous [lrange $names 0 end-1] next [lrange $names 1 end] {
      set si [[$block findInst $next] findITerm SI]
      set qn [[$block findInst $previous] findITerm QN]
      if {[$si getNet] eq [$qn getNet]} continue
      $si disconnect
      $si connect [$qn getNet]
      incr moved
    }
  }

  # Buffers and inverters that fed only scan inputs are left without loads.
  # Spare cells are dont_touch and stay.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![scan_repeater $master] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "scan reorder: [dict size $chains] chains, $moved scan inputs connected anew, $removed buffers and inverters without loads removed"
}
