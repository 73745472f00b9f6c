# A copy of a routed level with an interior flop of the first chain that the
# settings keep for a clock swapped with one of another chain, on which the
# check of one clock per chain must fail

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
set block [ord::get_db_block]

# Next elements of a chain from a net, each with the sink on that net that
# leads to it
proc hops {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::SCAN_OUT_PORT*" [$bterm getName]]} {
      lappend found [list $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $inst]
    } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach hop [hops [$output getNet]] {
            lappend found [list $iterm [lindex $hop 1]]
          }
        }
      }
    }
  }
  return $found
}

proc chain_flops {index} {
  set bterm [[ord::get_db_block] findBTerm "$::SCAN_IN_PORT\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set flops {}
  set next [hops [$bterm getNet]]
  while {[llength $next] == 1 && [[lindex $next 0 1] getTypeName] eq "dbInst"} {
    set flop [lindex $next 0 1]
    lappend flops $flop
    set next [hops [[$flop findITerm QN] getNet]]
  }
  if {[llength $next] != 1} {
    error "chain swap: chain $index is broken after [llength $flops] flops"
  }
  return $flops
}

# The flop nearest the middle of a chain whose output drives the next scan
# input without a buffer, so that the swap moves no functional load
proc interior_flop {flops} {
  set middle [expr {[llength $flops] / 2}]
  set positions {}
  for {set position 1} {$position < [llength $flops] - 1} {incr position} {
    lappend positions [list $position [expr {abs($position - $middle)}]]
  }
  foreach entry [lsort -integer -index 1 $positions] {
    set flop [lindex $flops [lindex $entry 0]]
    set hop [lindex [hops [[$flop findITerm QN] getNet]] 0 0]
    if {[$hop getTypeName] eq "dbITerm" && [[$hop getMTerm] getName] eq "SI"} {
      return [list $flop $hop [lindex $entry 0]]
    }
  }
  error "chain swap: no interior flop drives its successor directly"
}

# Chains: the first one kept for a clock, and the lowest other one with flops
set reserved [dict create {*}$SCAN_CLOCK_CHAINS]
if {![dict size $reserved]} {
  error "chain swap: $level keeps no chain for a clock of its own"
}
set first [lindex [dict values $reserved] 0 0]
set second ""
set ports [lmap bterm [$block getBTerms] {
  expr {[regexp "^$SCAN_IN_PORT\\\[(\\d+)\\\]\$" [$bterm getName] -> index] ? $index : [continue]}
}]
foreach index [lsort -integer $ports] {
  if {$index != $first && [llength [chain_flops $index]] > 2} {
    set second $index
    break
  }
}
if {$second eq ""} {
  error "chain swap: no second chain with interior flops"
}

# Each flop takes the other's place: scan input from the other's
# predecessor, output to the other's successor
set flops_a [chain_flops $first]
set flops_b [chain_flops $second]
lassign [interior_flop $flops_a] flop_a sink_a position_a
lassign [interior_flop $flops_b] flop_b sink_b position_b
set in_a [[$flop_a findITerm SI] getNet]
set in_b [[$flop_b findITerm SI] getNet]
set out_a [[$flop_a findITerm QN] getNet]
set out_b [[$flop_b findITerm QN] getNet]
foreach iterm [list [$flop_a findITerm SI] [$flop_b findITerm SI] $sink_a $sink_b] {
  $iterm disconnect
}
[$flop_a findITerm SI] connect $in_b
[$flop_b findITerm SI] connect $in_a
$sink_a connect $out_b
$sink_b connect $out_a

# The chains keep their lengths
if {[llength [chain_flops $first]] != [llength $flops_a] || [llength [chain_flops $second]] != [llength $flops_b]} {
  error "chain swap: the chains changed length"
}
puts "Chain swap: [$flop_a getName], flop [expr {$position_a + 1}] of [llength $flops_a] in chain $first,\
  and [$flop_b getName], flop [expr {$position_b + 1}] of [llength $flops_b] in chain $second"
write_db $::env(COPY)
