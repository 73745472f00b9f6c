# Placed design and flow settings held to the floorplan and scan targets
# of the specification. Exits with 1 on any miss.

set level $::env(LEVEL)
set build $::env(BUILD)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
source $settings

# Sections to run, all by default. The scan section runs alone on the routed
# and ECO databases too, because the chains can be reordered after placement.
set sections [expr {[info exists ::env(SECTIONS)] ? $::env(SECTIONS) : "floorplan scan slvt"}]
if {![llength $sections] || [llength [lmap name $sections { expr {$name in {floorplan scan slvt} ? [continue] : $name} }]]} {
  error "SECTIONS is \"$sections\", not a list of floorplan, scan and slvt"
}

source flow/kit.tcl
foreach lef [kit_lefs $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach block $BLOCKS {
  read_lef [block_lef $block]
}
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/placed.odb"}]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0
proc verdict {ok text} {
  puts [format "%-5s %s" [expr {$ok ? "ok" : "MISS"}] $text]
  if {!$ok} {
    incr ::misses
  }
}
proc microns {value} {
  expr {double($value) / $::dbu}
}
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Targets of the specification
set targets {
  sf_slice {utilization 53 top_layer M5 supply_layers {M5} pin_edges {bottom}}
  snoop_filter {top_layer M7 supply_layers {M8 M9} max_channel 12}
}
set target [dict get $targets $level]
set max_chain 450
set max_slvt_share 28

if {"floorplan" in $sections} {
  # Routing layers
  verdict [expr {$MAX_ROUTING_LAYER eq [dict get $target top_layer]}] \
    "routing layers end at $MAX_ROUTING_LAYER, the specification's [dict get $target top_layer]"
  set top_level [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
  set high_pins {}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          dict set supply_layers [$bterm getName] [$layer getName] 1
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  verdict [expr {![llength $high_pins]}] "signal pins on [dict get $target top_layer] or below [lrange $high_pins 0 3]"
  foreach supply {VDD VSS} {
    set missing {}
    foreach layer [dict get $target supply_layers] {
      if {![dict exists $supply_layers $supply $layer]} {
        lappend missing $layer
      }
    }
    verdict [expr {[dict exists $supply_layers $supply] && ![llength $missing]}] \
      "$supply has its pins on [dict get $target supply_layers] [lrange $missing 0 3]"
  }

  # Pin sides
  proc edge_of {bterm} {
    set box [$bterm getBBox]
    set sides {}
    if {[$box yMin] == [[[ord::get_db_block] getDieArea] yMin]} { lappend sides bottom }
    if {[$box yMax] == [[[ord::get_db_block] getDieArea] yMax]} { lappend sides top }
    if {[$box xMin] == [[[ord::get_db_block] getDieArea] xMin]} { lappend sides left }
    if {[$box xMax] == [[[ord::get_db_block] getDieArea] xMax]} { lappend sides right }
    return $sides
  }
  proc pins_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend found $bterm
          break
        }
      }
    }
    return $found
  }
  proc check_side {patterns sides {low ""} {high ""}} {
    set wrong {}
    set pins [pins_matching $patterns]
    foreach bterm $pins {
      set box [$bterm getBBox]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set edges [edge_of $bterm]
      set inside [expr {$low eq "" || ($y >= $low && $y <= $high)}]
      if {![llength [lmap edge $edges { expr {$edge in $sides ? $edge : [continue]} }]] || !$inside} {
        lappend wrong [$bterm getName]
      }
    }
    verdict [expr {[llength $pins] && ![llength $wrong]}] \
      "[llength $pins] pins of $patterns on $sides [expr {$low eq "" ? "" : [format "from %.1f to %.1f um" $low $high]}] [lrange $wrong 0 3]"
  }
  if {$level eq "sf_slice"} {
    verdict [expr {$PIN_EDGES eq [dict get $target pin_edges]}] "settings put the pins on $PIN_EDGES, the hub side"
    check_side {*} [dict get $target pin_edges]
  } else {
    set hub_bottom [[odb::dbDoubleProperty_find $block hub_bottom] getValue]
    set hub_top [[odb::dbDoubleProperty_find $block hub_top] getValue]
    check_side {req* rsp* clk rst_n} {left} $hub_bottom $hub_top
    check_side {binv_*} {right} $hub_bottom $hub_top
    check_side {reg_* cfg_clk cfg_rst_n} {top}
    check_side {scan_*} {top bottom left}
  }

  # Macro orientation and keep-outs
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  proc centre_x {inst} {
    set box [$inst getBBox]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  proc centre_y {inst} {
    set box [$inst getBBox]
    microns [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$level eq "sf_slice"} {
    # Columns face the logic bands, the vector pair stands back to back.
    foreach inst $macros {
      set x [centre_x $inst]
      set name [$inst getName]
      if {[string match $VECTOR_MACROS $name]} {
        set wanted [expr {$x < $die_width / 2 ? "R0" : "MY"}]
      } else {
        set wanted [expr {$x < $die_width / 2 ? "MY" : "R0"}]
      }
      verdict [expr {[$inst getOrient] eq $wanted}] "$name is $wanted, pins towards its logic band"
    }
    set pools [lmap inst $macros { expr {[string match $POOL_MACROS [$inst getName]] ? $inst : [continue]} }]
    verdict [expr {[llength $pools] == 2 && [tcl::mathfunc::max {*}[lmap inst $pools { [$inst getBBox] yMin }]] == 0}] \
      "pool arrays at the south end of their columns"
  } else {
    foreach inst $macros {
      set north [expr {[centre_y $inst] > [[odb::dbDoubleProperty_find $block hub_top] getValue]}]
      set wanted [expr {$north ? "R0" : "MX"}]
      verdict [expr {[$inst getOrient] eq $wanted}] "[$inst getName] is $wanted, pins towards the hub"
    }
  }

  set halo_x [expr {round($MACRO_ROWS_HALO_X * $dbu)}]
  set halo_y [expr {round($MACRO_ROWS_HALO_Y * $dbu)}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
          [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
        lappend intruders [$inst getName]
      }
    }
  }
  verdict [expr {![llength $intruders]}] "no cell within the halo of a macro [lrange $intruders 0 3]"

  if {$level eq "sf_slice"} {
    # A soft blockage keeps each array's pin channel.
    foreach inst $macros {
      set box [$inst getBBox]
      set side [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
      set kept 0
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        set width [microns [expr {[$area xMax] - [$area xMin]}]]
        if {[$blockage isSoft] && ([$area xMin] == $side || [$area xMax] == $side) &&
            $width >= $MACRO_PIN_CHANNEL - 0.001 && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
          set kept 1
        }
      }
      verdict $kept "[$inst getName] keeps a pin channel of $MACRO_PIN_CHANNEL um"
    }
  }

  # Channels between slices
  if {[dict exists $target max_channel]} {
    set limit [dict get $target max_channel]
    verdict [expr {$SLICE_CHANNEL <= $limit}] "settings give channels of $SLICE_CHANNEL um, at most $limit"
    set boxes [lsort -integer -index 0 [lmap inst $macros { list [[$inst getBBox] yMin] [[$inst getBBox] yMax] }]]
    set hub_bottom [[odb::dbDoubleProperty_find $block hub_bottom] getValue]
    set widest 0.0
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
      if {[microns [lindex $lower 1]] <= $hub_bottom && [microns [lindex $upper 0]] > $hub_bottom} continue
      set widest [expr {max($widest, [microns [expr {[lindex $upper 0] - [lindex $lower 1]}]])}]
    }
    verdict [expr {$widest <= $limit}] [format "widest channel between slices %.2f um" $widest]
  }

  # Utilization, cells and arrays of the netlist over the core
  if {[dict exists $target utilization]} {
    set wanted [dict get $target utilization]
    verdict [expr {$CORE_UTILIZATION == $wanted}] "settings size the outline at $CORE_UTILIZATION%, the specification's $wanted%"
    set core [$block getCoreArea]
    set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
    set netlist_area [[odb::dbDoubleProperty_find $block netlist_area] getValue]
    set utilization [expr {100.0 * $netlist_area / $core_area}]
    verdict [expr {abs($utilization - $wanted) <= 0.5}] [format "outline holds the netlist at %.1f%%" $utilization]
    set placed 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "note  placed cells, taps and arrays fill %.1f%% of the core" [expr {100.0 * $placed / $core_area}]]
  }
}

if {"scan" in $sections} {
  # Scan chains
  # Each chain is followed from its scan input through scan inputs and any
  # buffers to its scan output.
  proc next_stops {net} {
    set stops {}
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach bterm [$net getBTerms] {
        if {[string match "$::SCAN_OUT_PORT*" [$bterm getName]]} {
          lappend stops $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend stops $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} $cell]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    return $stops
  }

  # Clock of a flop, from its clock pin back through clock gates, buffers
  # and inverters to a port
  proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$net ne "NULL" && $step < 100} {incr step} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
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
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell]} {
        set source [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} $cell]} {
        set source [$inst findITerm A]
      } else {
        return ""
      }
      if {$source eq "NULL"} {
        return ""
      }
      set net [$source getNet]
    }
    return ""
  }

  set package [read [open rtl/sf_pkg.sv]]
  regexp "localparam int $SCAN_CHAINS_PARAMETER = (\\d+);" $package -> chains
  verdict [expr {$SCAN_MAX_CHAIN_LENGTH <= $max_chain}] "settings allow chains of $SCAN_MAX_CHAIN_LENGTH flops, at most $max_chain"
  set traced 0
  set chained 0
  set longest 0
  set broken {}
  set untraced {}
  set chain_clocks [dict create]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match "$SCAN_IN_PORT*" $port]} continue
    set stops [next_stops [$bterm getNet]]
    if {![llength $stops]} continue
    set length 0
    set clocks {}
    while {1} {
      if {[llength $stops] != 1} {
        lappend broken $port
        break
      }
      set stop [lindex $stops 0]
      if {[$stop getTypeName] eq "dbBTerm"} {
        break
      }
      incr length
      set clock [clock_port [$stop findITerm CLK]]
      if {$clock eq ""} {
        lappend untraced [$stop getName]
      } elseif {$clock ni $clocks} {
        lappend clocks $clock
      }
      set stops [next_stops [[$stop findITerm QN] getNet]]
    }
    if {[$bterm getNet] ne "NULL" && [llength [next_stops [$bterm getNet]]]} {
      incr traced
      incr chained $length
      set longest [expr {max($longest, $length)}]
      dict set chain_clocks $port $clocks
    }
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  verdict [expr {![llength $broken]}] "every chain runs from its scan input to its scan output [lrange $broken 0 3]"
  verdict [expr {$traced == $chains}] "$traced chains stitched, the package gives $chains"
  verdict [expr {$chained == $flops}] "$chained of the $flops scan flops in chains"
  verdict [expr {$longest <= $max_chain}] "longest chain $longest flops, at most $max_chain"

  # One clock per chain, and the chains that the settings keep for a clock
  # on that clock alone
  verdict [expr {![llength $untraced]}] "every chained flop's clock traced to a port [lrange $untraced 0 3]"
  set mixed {}
  set on_clock [dict create]
  dict for {port clocks} $chain_clocks {
    if {[llength $clocks] > 1} {
      lappend mixed "$port ([join $clocks {, }])"
    }
    foreach clock $clocks {
      dict lappend on_clock $clock $port
    }
  }
  set counts [lmap {clock ports} $on_clock {
    format "%s on %d chain%s" $clock [llength $ports] [expr {[llength $ports] == 1 ? "" : "s"}]
  }]
  puts "note  [join $counts {, }]"
  verdict [expr {![llength $mixed]}] "[dict size $chain_clocks] chains each on one clock [join $mixed {, }]"
  set reserved [dict create {*}$SCAN_CLOCK_CHAINS]
  if {![dict size $reserved]} {
    verdict 1 "no chain kept for a clock of its own, as SCAN_CLOCK_CHAINS is empty"
  }
  dict for {clock indices} $reserved {
    set kept [lmap index $indices { string cat $SCAN_IN_PORT \[ $index \] }]
    set wrong [lmap port $kept { expr {[dict exists $chain_clocks $port] ? [continue] : "$port (untraced)"} }]
    dict for {port clocks} $chain_clocks {
      if {($port in $kept && $clocks ne [list $clock]) || ($port ni $kept && $clock in $clocks)} {
        lappend wrong "$port ([join $clocks {, }])"
      }
    }
    set named [expr {[llength $indices] == 1 ? "chain" : "chains"}]
    verdict [expr {![llength $wrong]}] \
      "$named [join $indices {, }] on $clock alone and no other chain on it, as SCAN_CLOCK_CHAINS gives [join $wrong {, }]"
  }
}

if {"slvt" in $sections} {
  # Threshold flavours
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
  verdict [expr {$logic && $share <= $max_slvt_share}] \
    [format "%.1f%% of %d logic cells in SLVT, at most %d%%" $share $logic $max_slvt_share]
}

puts "[expr {$misses ? "FAILED" : "PASSED"}]: $misses misses"
exit [expr {$misses ? 1 : 0}]
