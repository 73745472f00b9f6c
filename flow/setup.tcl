# Libraries, wire values and threads of a layout session
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
set_thread_count $NUM_CORES

# Kit views, arrays and hardened blocks
# A session times one corner, or several where CORNERS names them (the slow
# corner for setup and the fast one for hold, after the clock tree).
source flow/kit.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach lef [kit_lefs $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach block $BLOCKS {
  read_lef [block_lef $block]
}
foreach view_corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach library [kit_libraries $view_corner $ADDITIONAL_LEFS] {
    read_liberty {*}$scene $library
  }
  foreach block $BLOCKS {
    read_liberty {*}$scene [block_library $block $view_corner]
  }
}
source $kit_layer_values
# Options of hold repair that the router's own settings may add
set HOLD_REPAIR_OPTIONS {}
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}

# Flops only with a scan twin, on the rising edge
set_dont_use $DONT_USE_CELLS

# Setup repair alone may choose SLVT cells, and hold repair alone the hold
# buffers (HB). In release 1.1 setup, slew and port repair used 10,783 HB
# cells as repeaters, whose delay slowed the very paths they buffered.
set slvt_cells {}
foreach cell [get_lib_cells *_ASAP7_75t_SL] {
  set name [get_name $cell]
  set barred 0
  foreach pattern [concat $DONT_USE_CELLS HB*] {
    if {[string match $pattern $name]} {
      set barred 1
    }
  }
  if {!$barred} {
    lappend slvt_cells $cell
  }
}
set hold_buffer_cells [get_lib_cells -quiet HB*_ASAP7_75t_L]
if {![llength $slvt_cells] || ![llength $hold_buffer_cells]} {
  error "setup: no SLVT cells or no hold buffers in the kit's views"
}
set_dont_use $slvt_cells
set_dont_use [get_lib_cells HB*]

proc repair_setup {margin} {
  unset_dont_use $::slvt_cells
  repair_timing -setup -setup_margin $margin
  set_dont_use $::slvt_cells
}

proc repair_hold {margin} {
  unset_dont_use $::hold_buffer_cells
  repair_timing -hold -hold_margin $margin {*}$::HOLD_REPAIR_OPTIONS
  set_dont_use $::hold_buffer_cells
}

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
