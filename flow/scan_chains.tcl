# Scan chains of a routed level, traced from each scan input port through
# buffers, inverters and scan flops to a scan output port, for the hand-off.
# A slice instance at the top counts as one segment, from its scan input pin
# to its scan output pin of the same number.

set level $::env(LEVEL)
source flow/settings/$level.tcl
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} else {
  source flow/kit.tcl
  foreach lef [kit_lefs $ADDITIONAL_LEFS] {
    read_lef $lef
  }
  foreach block_name $BLOCKS {
    read_lef $::env(BLOCK_LEF)
  }
  read_verilog $::env(NETLIST)
  link_design $DESIGN_NAME
}
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# Flops in each block chain, from the block's own trace
set block_flops [dict create]
if {[info exists ::env(BLOCK_CHAINS)]} {
  set channel [open $::env(BLOCK_CHAINS)]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] scan_in scan_out flops
    dict set block_flops [string map [list $SCAN_IN_PORT {}] $scan_in] $flops
  }
  close $channel
}

proc signal_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# The next element of a chain from a net: a scan flop's scan input, a
# block's scan input or a scan output port, found through repeaters. Every
# other sink is functional logic.
proc next_elements {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$::SCAN_OUT_PORT\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [signal_sinks $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [string match "$::SCAN_IN_PORT\\\[*" $pin]} {
      lappend found [list block $iterm $inverted]
    } elseif {$pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|HB\d)} $master] || [regexp {^INV} $master]} {
      set output [output_iterm $inst]
      if {$output eq ""} continue
      set flip [expr {[regexp {^INV} $master] ? !$inverted : $inverted}]
      lappend found {*}[next_elements [$output getNet] $flip]
    }
  }
  return $found
}

set chains {}
set order [open $out/${level}_scan_order.csv w]
puts $order "scan_in,position,element,inverted_at_input"
set summary [open $out/${level}_scan_chains.csv w]
puts $summary "scan_in,scan_out,flops,blocks,flops_in_blocks,output_inverted"
set misses 0
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match "$SCAN_IN_PORT\\\[*" [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  set inverted 0
  set flops 0
  set blocks 0
  set inside 0
  set position 0
  set end ""
  while {$end eq ""} {
    set next [next_elements $net $inverted]
    if {[llength $next] != 1} {
      puts "MISS $port: [llength $next] elements follow position $position"
      incr misses
      break
    }
    lassign [lindex $next 0] kind object inverted
    incr position
    if {$kind eq "port"} {
      set end $object
    } elseif {$kind eq "flop"} {
      puts $order "$port,$position,[$object getName],$inverted"
      incr flops
      set net [[$object findITerm QN] getNet]
      set inverted [expr {!$inverted}]
    } else {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      set out_pin [string map [list $SCAN_IN_PORT $SCAN_OUT_PORT] $pin]
      puts $order "$port,$position,[$inst getName]/$pin to $out_pin,$inverted"
      incr blocks
      set index [string map [list $SCAN_IN_PORT {}] $pin]
      if {[dict exists $block_flops $index]} {
        incr inside [dict get $block_flops $index]
      } elseif {[dict size $block_flops]} {
        puts "MISS $port: no chain $pin in the block's trace"
        incr misses
      }
      set net [[$inst findITerm $out_pin] getNet]
    }
  }
  if {$end ne ""} {
    puts $summary "$port,$end,$flops,$blocks,$inside,$inverted"
    lappend chains [list $port $end $flops $inside]
  }
}
close $order
close $summary

set longest [tcl::mathfunc::max {*}[lmap chain $chains {expr {[lindex $chain 2] + [lindex $chain 3]}}]]
puts "scan chains: [llength $chains] of [llength $ports] traced, longest $longest flops, $misses misses"
if {$misses || [llength $chains] != [llength $ports]} {
  error "scan chains: not every chain could be traced"
}
