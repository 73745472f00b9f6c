# Libraries, wire values and threads of a layout session
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
set_thread_count $NUM_CORES

# Kit views, arrays and hardened blocks
# A session times one corner, or several where CORNERS names them (the slow
# corner for setup and the fast one for hold, after the clock tree).
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $ADDITIONAL_LEFS {
  read_lef $platform/lef/$macro.lef
}
foreach block $BLOCKS {
  read_lef build/$block/abstract/$block.lef
}
foreach view_corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}$scene [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${view_corner}_nldm_*.lib*]
  }
  foreach macro $ADDITIONAL_LEFS {
    read_liberty {*}$scene $platform/lib/NLDM/$macro.lib
  }
  foreach block $BLOCKS {
    read_liberty {*}$scene build/$block/abstract/${block}_$view_corner.lib
  }
}

source $platform/setRC.tcl
# Options of hold repair that the router's own settings may add
set HOLD_REPAIR_OPTIONS {}
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}

# Flops only with a scan twin, on the rising edge
set_dont_use $DONT_USE_CELLS

# A constraint whose name finds nothing stops the run.
proc read_constraints {} {
  tee -variable messages [list read_sdc $::env(SDC)]
  if {[regexp -line {^\[WARNING STA-\d+\].*} $messages line]} {
    error "constraints: $line"
  }
}

# Every endpoint timed, every input and output given a delay
proc check_constraints {} {
  tee -variable messages {check_setup}
  if {[regexp -line {^Warning: .*} $messages line]} {
    error "check_setup: $line"
  }
}

# Macros fixed, inside the core and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set area [$other getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
  puts "Macros: [llength $macros] fixed inside the core, none overlapping"
}

# Every supply pin of every instance on its supply net
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "supply pins not on their supply: [llength $loose], such as [lrange $loose 0 4]"
  }
}

# Stage figures, into build/LEVEL/reports/NAME.rpt
proc write_reports {name} {
  file mkdir $::build/reports
  set report $::build/reports/$name.rpt
  close [open $report w]
  foreach command {
    {report_worst_slack -max}
    {report_tns -max}
    {report_worst_slack -min}
    {report_tns -min}
    {report_design_area}
    {report_clock_skew}
    {report_checks -path_delay max -group_path_count 5 -fields {fanout slew} -digits 1}
    {report_checks -path_delay min -group_path_count 5 -fields {fanout slew} -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_cell_usage}
  } {
    tee -file $report -append $command
  }
}
