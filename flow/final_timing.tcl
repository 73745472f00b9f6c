# Final timing of one layout in one mode at one corner, on a given extraction

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
source flow/settings/$level.tcl
set_thread_count $NUM_CORES
file delete $out

source flow/kit.tcl
set sdc constraints/${level}_$mode.sdc
set inputs [list $::env(DATABASE) $::env(SPEF) $sdc]
foreach block $BLOCKS {
  lappend inputs $::env(BLOCK_VIEWS)/${block}_$corner.lib
}
foreach file $inputs {
  if {![file exists $file]} {
    error "final timing: $file is missing"
  }
}

# Kit cells of this corner, arrays and blocks
foreach library [kit_libraries $corner {fakeram_256x64 fakeram_256x128}] {
  read_liberty $library
}
foreach block $BLOCKS {
  read_liberty $::env(BLOCK_VIEWS)/${block}_$corner.lib
}
read_db $::env(DATABASE)
source $::env(TIMING_TOOL_SETTINGS)

# Only taps and fillers may lack a timing view. Any other cell would become
# an empty box and drop its paths unseen.
foreach cell [get_cells -quiet -filter "liberty_cell == NULL" *] {
  set master [get_property $cell ref_name]
  if {$master ni [concat $FILL_CELLS $TAP_CELL_NAME]} {
    error "final timing: $master has no timing view"
  }
}

# Parasitics, read without a warning
proc read_parasitics {file} {
  tee -variable messages [list read_spef $file]
  if {[regexp -line {^\[WARNING .*} $messages line]} {
    error "final timing: $line"
  }
}
read_parasitics $::env(SPEF)

# Driver pins of unannotated nets that have a load
proc unannotated {} {
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set found {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
      lappend found $name
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net] || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
      lappend found $name
    }
  }
  return $found
}
set missing [unannotated]
if {[llength $missing]} {
  error "final timing: [llength $missing] loaded nets unannotated, such as [lrange $missing 0 4]"
}

# Register nearest the mean clock arrival
# The sign-off counts port delays from the clock arrival at the register
# whose arrival, midway between early and late, is nearest the mean of all
# registers of the clock. Clock gates, arrays and blocks are left out. The
# helper of the constraints counts the arrays' and blocks' clock pins too
# when it runs under the router, so the register is picked again here.
proc nearest_register {clock} {
  set middles {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} continue
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set middles [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  if {![dict size $middles]} {
    error "final timing: no register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]
  set nearest ""
  foreach name [lsort [dict keys $middles]] {
    set off [expr {abs([dict get $middles $name] - $mean)}]
    if {$nearest eq "" || $off < $least} {
      set nearest $name
      set least $off
    }
  }
  return [get_pins $nearest]
}

# Port delays against a reference pin take the register above instead. The
# output delays are kept for the move below.
set references {}
set output_delays {}
proc reference_for {clock} {
  set name [get_full_name [get_clocks $clock]]
  if {![dict exists $::references $name]} {
    dict set ::references $name [nearest_register $name]
  }
  dict get $::references $name
}
foreach command {set_input_delay set_output_delay} {
  rename $command ::read_$command
  proc $command {args} [format {
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
      set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
      lset args [expr {$at + 1}] [reference_for $clock]
      if {"%s" eq "set_output_delay"} {
        lappend ::output_delays $args
      }
    }
    ::read_%s {*}$args
  } $command $command]
}

# Constraints of the mode, read with the tree built, so that the port delays
# count from the mean clock arrival of this layout at this corner. The top's
# case analysis on scan_en reaches the slices' timing views, which hold no
# logic for it to switch, and the sign-off times the same views, so that
# warning alone is let pass.
set ::clock_tree_built 1
tee -variable messages [list read_sdc $sdc]
foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\].*} $messages] {
  if {![string match {\[WARNING STA-3793\]*} $line]} {
    error "final timing: constraints: $line"
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The reference register was chosen before the last loads of the constraints
# counted. Reading the parasitics again reduces the nets under those loads.
read_parasitics $::env(SPEF)
dict for {clock pin} $references {
  puts [format "%s: port delays from %s, early %.2f ps, late %.2f ps" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Path delay exceptions
# The sign-off's timer leaves the reference arrival out of an output delay on
# a path under set_max_delay -ignore_clock_latency, as the router's does, so
# these paths are timed before the output delays are moved. No exception may
# set a least delay, which the move would make pessimistic. A group name that
# the timer does not know gives the paths of every group, which those two
# checks stop at.
set exception_group [list {path delay}]
set exception_ends [find_timing_paths -path_delay max -path_group $exception_group -group_path_count 1]
if {[llength $exception_ends] > 1} {
  error "final timing: no path group of path delay exceptions"
}
set exception_setup [expr {[llength $exception_ends] ? [get_property [lindex $exception_ends 0] slack] : 1e30}]
if {[llength [find_timing_paths -path_delay min -path_group $exception_group -group_path_count 1]]} {
  error "final timing: a set_min_delay path, or no group of path delay exceptions"
}
tee -quiet -variable exception_report [list report_checks -path_delay max -path_group $exception_group \
  -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 2]

# Output delays against the clock edge
# On a clocked path the sign-off's timer takes the reference arrival of the
# path's own side, the late one for setup and the early one for hold, with
# no reconvergence credit. The router's timer takes the reference pin of an
# output delay as a capture clock (the early arrival at setup, the late one
# at hold, with credit), which read the slice's outputs 15 ps worse. Each
# output delay is set again against the clock edge, moved by the sign-off's
# arrival. The least delays go first, so that no least delay stands above a
# largest one on the way.
set moves {}
foreach arguments $output_delays {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set pin [reference_for $clock]
  set sides {}
  foreach side {min max} {
    if {"-$side" in $arguments} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  lassign [lrange $arguments end-1 end] delay ports
  foreach word [lrange $arguments 0 end-2] {
    if {[string match -* $word] && $word ni {-clock -reference_pin -min -max -add_delay}} {
      error "final timing: set_output_delay $word with a reference pin"
    }
  }
  set add [expr {"-add_delay" in $arguments ? "-add_delay" : ""}]
  foreach side $sides {
    set moved [expr {$delay - [get_property $pin arrival_${side}_rise]}]
    lappend moves [list $side [list -clock [get_full_name [get_clocks $clock]] -$side {*}$add $moved $ports]]
  }
}
foreach side {min max} {
  foreach move $moves {
    if {[lindex $move 0] ne $side} continue
    tee -quiet -variable messages [list ::read_set_output_delay {*}[lindex $move 1]]
    if {[regexp -line {^\[WARNING .*} $messages line]} {
      error "final timing: moved output delay: $line"
    }
  }
}

# Worst slacks in ns, and the worst paths
set setup [expr {min([worst_slack -max], $exception_setup)}]
set hold [worst_slack -min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  error "final timing: no constrained path"
}
# Every scan port's paths: from each scan input and to each scan output, the
# worst setup and hold slack. The chains' ends and ports stay where the
# stitch put them, and these paths were the top's worst setup in func.
set scan_worst [dict create max {} min {}]
set scan_ports 0
set untimed {}
foreach port [get_ports -quiet {scan_in[*] scan_out[*]}] {
  incr scan_ports
  set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set paths [find_timing_paths $way $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      lappend untimed "[get_full_name $port] $side"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set worst [dict get $scan_worst $side]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      dict set scan_worst $side [list $slack [get_full_name $port]]
    }
  }
}
set scan_line [format "scan ports %s %s: %d ports" $mode $corner $scan_ports]
foreach {side name} {max setup min hold} {
  set worst [dict get $scan_worst $side]
  if {$worst ne ""} {
    append scan_line [format ", worst %s %.1f ps at %s" $name [lindex $worst 0] [lindex $worst 1]]
  }
}
if {[llength $untimed]} {
  append scan_line ", [llength $untimed] port sides without a path, such as [lrange $untimed 0 3]"
}

set channel [open $out w]
puts $channel [format "%s %s %s setup %.4f hold %.4f" $level $mode $corner [expr {$setup / 1000.0}] [expr {$hold / 1000.0}]]
puts $channel $scan_line
puts $channel "\nPath delay exceptions, with the output delays as read\n"
puts $channel $exception_report
puts $channel "\nClocked paths, with the output delays moved\n"
close $channel
set clocked_groups [concat [lmap clock [all_clocks] { get_full_name $clock }] asynchronous {{gated clock}}]
foreach side {max min} {
  tee -quiet -file $out -append [list report_checks -path_delay $side -path_group $clocked_groups \
    -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 2]
}
puts [format "%s %s %s setup %.1f ps hold %.1f ps" $level $mode $corner $setup $hold]
puts $scan_line
