# What the clock tree costs the timing of a level, at one corner

# Inputs
foreach name {LEVEL BUILD DATABASE CORNER MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "clock report: corner $corner has no library (SS, TT or FF)"
}
set checks [dict get {SS {setup} TT {setup hold} FF {hold}} $corner]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 100}]
if {![string is integer -strict $count] || $count < 1} {
  error "clock report: COUNT $count is not a positive number"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set ::env(SDC) constraints/$::env(LEVEL)_$::env(MODE).sdc
foreach file [concat $::env(DATABASE) $::env(SDC) $spef] {
  if {![file exists $file]} {
    error "clock report: $file is missing"
  }
}
set out $::env(OUT)
file mkdir $out

# Several corners loaded at once mix some figures, so a session reads one.
unset -nocomplain ::env(CORNERS)
source flow/setup.tcl
read_db $::env(DATABASE)
source flow/scan_reorder.tcl
source flow/hold_report.tcl

# The extraction where one is given, else the estimate of the clock tree stage
proc parasitics {} {
  if {$::spef eq ""} {
    set_wire_rc -clock -layer $::CLOCK_WIRE_LAYER
    estimate_parasitics -placement
    return
  }
  tee -variable messages [list read_spef $::spef]
  if {[regexp -line {^\[WARNING .*} $messages line]} {
    error "clock report: $line"
  }
}

# Constraints, again once the tree counts, and the parasitics under their loads
read_constraints
parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
parasitics

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "clock report: no figure for $what"
  }
  return $value
}

# Early and late arrival of a rise or a fall at a pin
proc arrivals {pin edge} {
  set name [get_full_name $pin]
  list [number [get_property $pin arrival_min_$edge] "the early arrival at $name"] \
    [number [get_property $pin arrival_max_$edge] "the late arrival at $name"]
}

# Clock pin of a register of the level, empty for a port, block or array
proc register_clock {pin kind} {
  if {$kind in {port block sram}} {
    return ""
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    error "clock report: [$inst getName] has no clock pin"
  }
  return $clock
}

proc format_ps {value} {
  expr {$value eq "" ? "" : [format %.1f $value]}
}

proc middle {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Launch and capture arrival less that at the shared node, on the sides
# that the check takes: late launch and early capture for setup, the
# reverse for hold
proc unshared_arrivals {pins check} {
  lassign [dict get {setup {1 0} hold {0 1}} $check] launch_side capture_side
  lassign $pins launch_pin launch_edge capture_pin capture_edge shared_pin shared_edge
  set shared {0.0 0.0}
  if {$shared_pin ne ""} {
    set shared [arrivals $shared_pin $shared_edge]
  }
  set launch [arrivals $launch_pin $launch_edge]
  set capture [arrivals $capture_pin $capture_edge]
  list [expr {[lindex $launch $launch_side] - [lindex $shared $launch_side]}] \
    [expr {[lindex $capture $capture_side] - [lindex $shared $capture_side]}]
}

# Worst endpoints of each check, with the clock path that the two registers
# do not share. Clock arrivals are given midway between early and late, as
# the latency below. The timer's early and late arrivals differ even without
# the derates, so the derates' share of the clock path is taken as the
# change of its unshared part, on the side of each pin that the check takes,
# once the derates are off.
set block [ord::get_db_block]
set rows [dict create]
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set found {}
  set seen {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    if {[dict exists $seen $end_name]} continue
    dict set seen $end_name 1
    set start_kind [hold_pin_kind $start]
    set end_kind [hold_pin_kind $end]
    set row [dict create slack [number [get_property $path slack] "the slack at $end_name"] \
      start [get_full_name $start] start_kind $start_kind end $end end_name $end_name end_kind $end_kind \
      launch "" capture "" shared "" unshared "" clock_share "" pins {}]

    set launch_term [register_clock $start $start_kind]
    set capture_term [register_clock $end $end_kind]
    foreach {key term} [list launch $launch_term capture $capture_term] {
      if {$term eq ""} continue
      lassign [arrivals [sta::db_to_sta_pin $term] rise] early late
      dict set row $key [expr {($early + $late) / 2}]
    }

    # Unshared part, only between registers of one clock
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$launch_term ne "" && $capture_term ne "" && $start_clock ne "" && $end_clock ne "" \
        && [get_full_name $start_clock] eq [get_full_name $end_clock]} {
      set launch_path [scan_clock_path $launch_term]
      set capture_path [scan_clock_path $capture_term]
      set common 0
      while {$common < min([llength $launch_path], [llength $capture_path]) \
          && [lindex $launch_path $common] eq [lindex $capture_path $common]} {
        incr common
      }
      set pins [list [sta::db_to_sta_pin $launch_term] rise [sta::db_to_sta_pin $capture_term] rise]
      if {$common > 0} {
        # An inverting cell of the tree passes the clock's rise as a fall.
        set inverted 0
        foreach name [lrange $launch_path 0 $common-1] {
          if {[regexp {^(INV|CKINVDC)} [[[$block findInst $name] getMaster] getName]]} {
            set inverted [expr {!$inverted}]
          }
        }
        set node [$block findInst [lindex $launch_path $common-1]]
        set output [$node findITerm [expr {[string match ICG* [[$node getMaster] getName]] ? "GCLK" : "Y"}]]
        if {$output eq "NULL"} {
          error "clock report: no output on the tree cell [$node getName]"
        }
        lappend pins [sta::db_to_sta_pin $output] [expr {$inverted ? "fall" : "rise"}]
      }
      dict set row pins $pins
      dict set row derated [unshared_arrivals $pins $check]
      set shared 0.0
      if {$common > 0} {
        set shared [expr {[tcl::mathop::+ {*}[arrivals {*}[lrange $pins 4 5]]] / 2}]
      }
      dict set row shared $shared
      dict set row unshared [expr {[dict get $row launch] - $shared + [dict get $row capture] - $shared}]
    }
    lappend found $row
    if {[llength $found] == $count} break
  }
  if {![llength $found]} {
    error "clock report: no $check path"
  }
  dict set rows $check $found
}

# The same endpoints without the derates
set worst [dict create]
foreach check $checks {
  dict set worst $check [get_property [lindex [find_timing_paths -path_delay [dict get {setup max hold min} $check] \
    -group_path_count 1 -sort_by_slack] 0] slack]
}
set arrays [get_lib_cells -quiet {*/fakeram*}]
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
  if {[llength $arrays]} {
    set_timing_derate -$side 1.0 -cell_delay $arrays
  }
}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set timed {}
  foreach row [dict get $rows $check] {
    set name [dict get $row end_name]
    set slack [number [get_property [dict get $row end] slack_$side] "the slack without derates at $name"]
    dict set row path_share [expr {$slack - [dict get $row slack]}]
    if {[llength [dict get $row pins]]} {
      lassign [dict get $row derated] launch capture
      lassign [unshared_arrivals [dict get $row pins] $check] launch_bare capture_bare
      set change [expr {($launch - $launch_bare) - ($capture - $capture_bare)}]
      dict set row clock_share [expr {$check eq "setup" ? $change : -$change}]
    }
    lappend timed $row
  }
  dict set rows $check $timed
}

# Derates back
read_constraints
set_propagated_clock [all_clocks]
foreach check $checks {
  set again [get_property [lindex [find_timing_paths -path_delay [dict get {setup max hold min} $check] \
    -group_path_count 1 -sort_by_slack] 0] slack]
  if {abs($again - [dict get $worst $check]) > 0.01} {
    error "clock report: worst $check slack $again ps once the constraints are read again, [dict get $worst $check] ps before"
  }
}

# Tables
set summary [list "$::env(LEVEL) at $corner, $::env(MODE) constraints, [file tail $::env(DATABASE)] with [expr {$spef eq "" ? "parasitics estimated from placement" : "parasitics of [file tail $spef]"}]" ""]
foreach check $checks {
  set file $out/${corner}_$check.tsv
  set channel [open $file w]
  puts $channel [join {slack_ps start start_kind end end_kind launch_clock_ps capture_clock_ps shared_clock_ps
    unshared_ps clock_derate_ps path_derate_ps} \t]
  set kinds [dict create]
  set unshared {}
  set clock_shares {}
  set path_shares {}
  foreach row [dict get $rows $check] {
    puts $channel [join [list [format_ps [dict get $row slack]] [dict get $row start] [dict get $row start_kind] \
      [dict get $row end_name] [dict get $row end_kind] [format_ps [dict get $row launch]] [format_ps [dict get $row capture]] \
      [format_ps [dict get $row shared]] [format_ps [dict get $row unshared]] [format_ps [dict get $row clock_share]] \
      [format_ps [dict get $row path_share]]] \t]
    dict incr kinds "[dict get $row start_kind]>[dict get $row end_kind]"
    if {[dict get $row unshared] ne ""} {
      lappend unshared [dict get $row unshared]
      lappend clock_shares [dict get $row clock_share]
      lappend path_shares [dict get $row path_share]
    }
  }
  close $channel
  set total [llength [dict get $rows $check]]
  puts "clock report: $file, $total endpoints"

  lappend summary "$check: $total worst endpoints, one path each, worst slack [format %.1f [dict get $worst $check]] ps"
  lappend summary "  by start and end: [join [lmap key [lsort [dict keys $kinds]] {string cat $key " " [dict get $kinds $key]}] {, }]"
  lappend summary "  between two registers of one clock: [llength $unshared]"
  if {[llength $unshared]} {
    lappend summary [format "  %-31s %8s %8s" "" median mean]
    foreach {title values} [list "unshared clock path (ps)" $unshared "derates on that path (ps)" $clock_shares \
        "derates on the whole path (ps)" $path_shares] {
      lappend summary [format "  %-31s %8.1f %8.1f" $title [middle $values] [mean $values]]
    }
  }
  lappend summary ""
}

# Latency of the level's own registers, midway between early and late
# arrival. Blocks, arrays and clock gates are left out.
lappend summary "Clock latency at the registers' clock pins, midway between early and late arrival (ps)"
lappend summary [format "  %-8s %9s %8s %8s %8s %8s" clock registers mean min max skew]
foreach clock {clk cfg_clk} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $BLOCKS || [string match fakeram* $master] || [string match ICG* $master]} continue
    lassign [arrivals $pin rise] early late
    lappend latencies [expr {($early + $late) / 2}]
  }
  if {![llength $latencies]} {
    error "clock report: no register on $clock"
  }
  set least [tcl::mathfunc::min {*}$latencies]
  set most [tcl::mathfunc::max {*}$latencies]
  lappend summary [format "  %-8s %9d %8.1f %8.1f %8.1f %8.1f" $clock [llength $latencies] [mean $latencies] $least $most \
    [expr {$most - $least}]]
}
lappend summary ""

# Clock network power
tee -quiet -variable power {report_power}
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> clock_power] || ![string is double -strict $clock_power]} {
  error "clock report: no Clock row in the power report"
}
lappend summary [format "Clock network power %.3f mW at %s (the Clock row of the power report, in total)" [expr {$clock_power * 1000}] $corner] \
  "This is the timer's estimate from its default activity, with the clocks at their own rate, not the sign-off's workload power."
if {[llength $BLOCKS]} {
  lappend summary "The views of $BLOCKS hold no power, so their own clock trees are not in it."
}

set file $out/${corner}_summary.txt
set channel [open $file w]
puts $channel [join $summary \n]
close $channel
puts "clock report: $file"
