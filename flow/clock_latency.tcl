# Clock latency of the top's final layout at the registers behind its ports

set build $::env(BUILD)
set corner $::env(CORNER)
set out $::env(OUT)
source flow/settings/snoop_filter.tcl
set_thread_count $NUM_CORES
read_db $build/final.odb

# Updated kit at this corner, arrays and the slice's views
source flow/kit.tcl
foreach library [kit_libraries $corner {fakeram_256x64 fakeram_256x128}] {
  read_liberty $library
}
foreach block $BLOCKS {
  read_liberty $::env(BLOCK_VIEWS)/${block}_$corner.lib
}
read_spef $build/final.spef

set ::clock_tree_built 1
read_sdc constraints/snoop_filter_func.sdc
set_propagated_clock [all_clocks]
source constraints/snoop_filter_ports.sdc

# Latency of every register of a clock, by instance name
# The slices' clock pins are left out, because their registers sit behind
# the slice's own tree. Both clocks rise at time 0, so the arrival at a
# clock pin is its latency. We take the midpoint of early and late arrival,
# as the port budgets do.
proc latencies {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $::BLOCKS || [string match ICG* $master]} continue
    set name [get_full_name $cell]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set found $name [list [get_full_name $pin] [expr {($early + $late) / 2}] $early $late $master]
  }
  return $found
}

# Registers that take an input port or drive an output port, found by
# walking the nets through logic cells. The walk stops at registers, clock
# gates and the slices. The database escapes the brackets in instance
# names and the timer does not, so names are compared without escapes.
set block [ord::get_db_block]
set stops {}
foreach cell [all_registers -cells] {
  dict set stops [get_full_name $cell] 1
}
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}
proc stops_walk {inst} {
  set master [$inst getMaster]
  expr {[dict exists $::stops [plain_name $inst]] || [$master isBlock] || [string match ICG* [$master getName]]}
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction && [$iterm getNet] ne "NULL"} {
      lappend terms $iterm
    }
  }
  return $terms
}

# From the nets, forward over cell inputs or back over cell outputs (side)
proc walk {registers nets side} {
  set onward [expr {$side eq "INPUT" ? "OUTPUT" : "INPUT"}]
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne $side} continue
      set inst [$iterm getInst]
      set name [plain_name $inst]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[dict exists $registers $name]} {
        dict set found $name [dict get $registers $name]
      } elseif {![stops_walk $inst]} {
        lappend nets {*}[lmap term [signal_terms $inst $onward] { $term getNet }]
      }
    }
  }
  return $found
}

proc port_nets {ports} {
  lmap port $ports { [$::block findBTerm [get_full_name $port]] getNet }
}

proc port_registers {registers inputs outputs} {
  dict merge [walk $registers [port_nets $inputs] INPUT] [walk $registers [port_nets $outputs] OUTPUT]
}

proc summary {registers} {
  set values [lmap {name entry} $registers { lindex $entry 1 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# Report
set lines [list \
  "Clock latency of the top's final layout at $corner, functional constraints, propagated clocks" \
  "Latency in ps from the clock pin, midway between early and late arrival" \
  "" \
  [format "%-8s %-24s %6s %8s %8s %8s %10s" clock registers count min mean max "from mean"]]
set chain_inputs [lsearch -all -inline -not -exact $scan_inputs [get_ports scan_en]]
set groups [list \
  clk "home-agent ports" $home_inputs $home_outputs \
  clk "back-invalidation port" $binv_inputs $binv_outputs \
  clk "scan ports" $chain_inputs $scan_outputs \
  cfg_clk "register port" $register_inputs $register_outputs \
  cfg_clk "scan port of chain 0" $register_scan_input $register_scan_output]
set nearest {}
set port_groups {}
foreach clock {clk cfg_clk} {
  set registers [latencies $clock]
  if {![dict size $registers]} {
    error "clock latency: no register on $clock"
  }
  lassign [summary $registers] count least mean most
  lappend lines [format "%-8s %-24s %6d %8.1f %8.1f %8.1f" $clock "every register" $count $least $mean $most]
  set all($clock) $registers
  foreach {group_clock title inputs outputs} $groups {
    if {$group_clock ne $clock} continue
    set ports [port_registers $registers $inputs $outputs]
    foreach name [dict keys $ports] {
      dict lappend port_groups $name $title
    }
    if {![dict size $ports]} {
      error "clock latency: no register behind the $title"
    }
    lassign [summary $ports] count low average high
    set off [expr {max($high - $mean, $mean - $low)}]
    lappend lines [format "%-8s %-24s %6d %8.1f %8.1f %8.1f %10.1f" $clock $title $count $low $average $high $off]
  }

  # The register nearest the mean, which the written constraints refer to
  set best ""
  dict for {name entry} $registers {
    lassign $entry pin latency
    if {$best eq "" || abs($latency - $mean) < abs([lindex $best 1] - $mean)} {
      set best [list $pin $latency]
    }
  }
  lappend nearest [format "%-8s %s %.1f ps" $clock {*}$best]
  set means($clock) $mean
}
lappend lines "" "Register nearest the mean of every register" {*}$nearest

# Reference pins of the written constraints, which were chosen at SS
set channel [open $::env(WRITTEN)]
set written [read $channel]
close $channel
set references {}
foreach {match clock name} [regexp -all -inline {get_clocks \{(\w+)\}\] -m[a-z]+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  dict set references $clock $name 1
}
if {![dict size $references]} {
  error "clock latency: no reference pin in $::env(WRITTEN)"
}
lappend lines "" "Reference pins of the written constraints"
dict for {clock names} $references {
  foreach name [dict keys $names] {
    set pin [get_pins $name]
    set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set offset [expr {round(10 * ($latency - $means($clock))) / 10.0}]
    lappend lines [format "%-8s %s %.1f ps, %+.1f ps from the mean" $clock $name $latency $offset]
  }
}

set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Every register and slice clock pin with its place and its port groups,
# for a breakdown by unit (REGISTERS, optional)
if {[info exists ::env(REGISTERS)]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set channel [open $::env(REGISTERS) w]
  puts $channel [join {clock instance master x y early late ports} \t]
  proc place_of {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "clock latency: no instance $name in the database"
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  foreach clock {clk cfg_clk} {
    dict for {name entry} $all($clock) {
      lassign $entry pin latency early late master
      set ports [expr {[dict exists $port_groups $name] ? [join [dict get $port_groups $name] ,] : "-"}]
      puts $channel [join [list $clock $name $master {*}[lmap value [place_of $name] { format %.2f $value }] \
        [format %.2f $early] [format %.2f $late] $ports] \t]
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name == [lindex $BLOCKS 0]"] {
    set pin [get_pins [get_full_name $cell]/clk]
    set name [get_full_name $cell]
    puts $channel [join [list clk $name [get_property $cell ref_name] \
      {*}[lmap value [place_of $name] { format %.2f $value }] \
      [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [get_property $pin arrival_max_rise]] -] \t]
  }
  close $channel
}
