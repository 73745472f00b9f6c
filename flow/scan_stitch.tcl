# Scan chains stitched by place
# The chain count is the package's. Each clock gets chains of its own, no chain
# holds more than SCAN_MAX_CHAIN_LENGTH flops, and none ends on the first
# stage of a synchronizer.

source flow/setup.tcl
read_db $build/global_place.odb
read_constraints

set block [ord::get_db_block]

# Chain count
set package [read [open rtl/sf_pkg.sv]]
if {![regexp "localparam int $SCAN_CHAINS_PARAMETER = (\\d+);" $package -> chains]} {
  error "scan: $SCAN_CHAINS_PARAMETER not found in the package"
}

# Free chain ports, scan inputs that feed nothing and scan outputs tied low
proc bit {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match "$SCAN_IN_PORT\\\[*" $name] && [llength [$net getITerms]] == 0} {
    dict set ports [bit $name] in $bterm
  }
  if {[string match "$SCAN_OUT_PORT\\\[*" $name]} {
    set driver [lindex [$net getITerms] 0]
    if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      dict set ports [bit $name] out $bterm
    }
  }
}
dict for {index pair} $ports {
  if {![dict exists $pair in] || ![dict exists $pair out]} {
    error "scan: chain $index lacks a free scan input or output"
  }
}
if {[dict size $ports] != $chains} {
  error "scan: $chains chains in the package, [dict size $ports] free port pairs"
}

# Clock of a flop, traced back from its clock pin through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set source [$inst findITerm $input]
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend flops $clock $inst
    set clock_of($inst) $clock
  }
}

# First stages of synchronizers are the flops whose data comes from another
# clock or from an asynchronous port, through a few gates at most.
proc first_stage {flop} {
  set pending [list [list [[$flop findITerm D] getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    if {$net eq "NULL" || $depth > 4} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::ASYNC_PORTS} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[info exists ::clock_of($inst)]} {
        if {$::clock_of($inst) ne $::clock_of($flop)} {
          return 1
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

# A clock with ports of its own in SCAN_CLOCK_CHAINS takes those chains, and
# the other clocks divide the rest in proportion to their flops.
set reserved [dict create {*}$SCAN_CLOCK_CHAINS]
set open_chains $chains
set open_flops 0
dict for {clock members} $flops {
  if {[dict exists $reserved $clock]} {
    dict set shares $clock [llength [dict get $reserved $clock]]
    incr open_chains -[llength [dict get $reserved $clock]]
  } else {
    incr open_flops [llength $members]
  }
}
set given 0
set largest ""
dict for {clock members} $flops {
  if {[dict exists $reserved $clock]} continue
  set share [expr {max(1, int(round(double($open_chains) * [llength $members] / $open_flops)))}]
  dict set shares $clock $share
  incr given $share
  if {$largest eq "" || [llength $members] > [llength [dict get $flops $largest]]} {
    set largest $clock
  }
}
dict incr shares $largest [expr {$open_chains - $given}]

# Places in microns
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc inst_place {inst} {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Groups of neighbouring flops, halved along the longer side until each
# group is one chain
proc split_up {members count} {
  if {$count == 1} {
    return [list $members]
  }
  set xs [lmap inst $members { lindex [inst_place $inst] 0 }]
  set ys [lmap inst $members { lindex [inst_place $inst] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap pair [lsort -real -index 0 [lmap inst $members { list [lindex [inst_place $inst] $axis] $inst }]] { lindex $pair 1 }]
  set low [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $low / $count))}]
  concat [split_up [lrange $sorted 0 $cut-1] $low] [split_up [lrange $sorted $cut end] [expr {$count - $low}]]
}

# A chain runs out from its scan input along one half of its group and back
# along the other, in rows of 4 um walked to and fro, so that both ends lie
# on the side of the chain's ports.
proc rows {members upward} {
  set keyed {}
  foreach inst $members {
    lassign [inst_place $inst] x y
    set row [expr {int($y / 4.0) * ($upward ? 1 : -1)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc chain_order {members start} {
  if {[llength $members] < 2} {
    return $members
  }
  lassign $start sx sy
  set keyed [lsort -real -index 0 [lmap inst $members { list [lindex [inst_place $inst] 0] $inst }]]
  set half [expr {[llength $keyed] / 2}]
  set first [lrange $keyed 0 $half-1]
  set second [lrange $keyed $half end]
  if {abs($sx - [mean [lmap pair $second { lindex $pair 0 }]]) < abs($sx - [mean [lmap pair $first { lindex $pair 0 }]])} {
    lassign [list $second $first] first second
  }
  set upward [expr {$sy <= [mean [lmap inst $members { lindex [inst_place $inst] 1 }]]}]
  concat [rows [lmap pair $first { lindex $pair 1 }] $upward] [rows [lmap pair $second { lindex $pair 1 }] [expr {!$upward}]]
}

# Port pairs go to the groups nearest them, among the clock's own if it has
# any. The nearest pair of all is taken first, so that a group at the end of
# the strip is not left with a port at the other end.
set free {}
foreach index [dict keys $ports] {
  if {$index ni [concat {*}[dict values $reserved]]} {
    lappend free $index
  }
}
set groups {}
dict for {clock members} $flops {
  foreach group [split_up $members [dict get $shares $clock]] {
    if {[llength $group] > $SCAN_MAX_CHAIN_LENGTH} {
      error "scan: a chain of [llength $group] flops on $clock, over $SCAN_MAX_CHAIN_LENGTH"
    }
    set xs [lmap inst $group { lindex [inst_place $inst] 0 }]
    set ys [lmap inst $group { lindex [inst_place $inst] 1 }]
    lappend groups [list $clock $group [mean $xs] [mean $ys]]
  }
}
set pairs {}
foreach entry $groups {
  lassign $entry clock group gx gy
  set candidates [expr {[dict exists $reserved $clock] ? [dict get $reserved $clock] : $free}]
  foreach index $candidates {
    lassign [pin_place [dict get $ports $index in]] px py
    lappend pairs [list [expr {hypot($px - $gx, $py - $gy)}] $index [lsearch -exact $groups $entry]]
  }
}
set chain_list {}
set taken_ports {}
set taken_groups {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance index position
  if {$index in $taken_ports || $position in $taken_groups} continue
  lappend taken_ports $index
  lappend taken_groups $position
  lassign [lindex $groups $position] clock group
  lappend chain_list [list $index $clock $group]
}
if {[llength $chain_list] != [llength $groups]} {
  error "scan: [llength $groups] chains, [llength $chain_list] with ports"
}

# Each chain starts at its scan input, each flop's output drives the next
# one's scan input, and the last output takes the place of the scan output's
# tie cell.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}
set report {}
foreach chain $chain_list {
  lassign $chain index clock group
  set in [dict get $ports $index in]
  set out [dict get $ports $index out]
  set order [chain_order $group [pin_place $in]]
  if {[first_stage [lindex $order end]]} {
    set last [lsearch -not -all [lmap inst $order { first_stage $inst }] 1]
    if {![llength $last]} {
      error "scan: chain $index holds only first stages of synchronizers"
    }
    set keep [lindex $order [lindex $last end]]
    set order [concat [lsearch -all -inline -not -exact $order $keep] [list $keep]]
  }
  [[lindex $order 0] findITerm SI] connect [$in getNet]
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    [$next findITerm SI] connect [output_net $previous]
  }
  set tie_net [$out getNet]
  $out disconnect
  $out connect [output_net [lindex $order end]]
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
  lappend report [format "chain %2d  %-8s %4d flops" $index $clock [llength $order]]
}
puts [join [lsort $report] \n]

# New scan paths constrained like the rest
check_constraints

write_db $build/stitched.odb
write_verilog $build/stitched.v
