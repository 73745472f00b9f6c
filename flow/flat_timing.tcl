# Flat timing of the top and its slices, one mode and corner a session

source flow/settings/snoop_filter.tcl
set_thread_count $NUM_CORES
# The router's own settings of the final timing: the inputs of a gate that
# one signal drives are timed one at a time, as the sign-off's timer does.
# Timed together, the top's hold path from in_credit_q[5] read +2.7 ps flat
# where the sign-off reads +8.1 ps.
if {![info exists ::env(TIMING_TOOL_SETTINGS)]} {
  error "flat timing: TIMING_TOOL_SETTINGS names no settings"
}
source $::env(TIMING_TOOL_SETTINGS)
set mode $::env(MODE)
set corner $::env(CORNER)
set block [lindex $BLOCKS 0]
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set slice_view $::env(SLICE_VIEW_DIR)/${block}_$corner.lib
set sdc [setting SDC constraints/${DESIGN_NAME}_$mode.sdc]
set slice_sdc constraints/${block}_$mode.sdc
set out [setting OUT build/flat/${mode}_$corner]
file mkdir $out
file delete $out/summary.txt $out/report.txt
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $slice_view $sdc $slice_sdc] {
  if {![file exists $file]} {
    error "flat timing: $file is missing"
  }
}

# Kit views and arrays
source flow/kit.tcl
foreach library [kit_libraries $corner {fakeram_256x64 fakeram_256x128}] {
  read_liberty $library
}
read_liberty $slice_view

# Parasitics of a level, read without a warning
proc read_parasitics {args} {
  tee -variable messages [list read_spef {*}$args]
  if {[regexp -line {^\[WARNING .*} $messages line]} {
    error "flat timing: $line"
  }
}

# Only taps and fillers may be left without a timing view. Any other cell
# missing from Liberty would become an empty box and drop its paths unseen.
proc link {top} {
  link_design $top
  foreach cell [get_cells -quiet -filter "liberty_cell == NULL && is_hierarchical == 0" *] {
    set master [get_property $cell ref_name]
    if {$master ni [concat $::FILL_CELLS $::TAP_CELL_NAME]} {
      error "flat timing: $master has no timing view"
    }
  }
}

# Drivers with loads and no parasitics
# Drivers without a load (unused ports, spare outputs of adders and arrays)
# have no net in the file and are left out. The floating output of a spare
# cell has no net at all, which the timer gives as NULL.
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
    tee -quiet -variable connections [list report_net $net]
    regexp {Number of loads: (\d+)} $connections -> loads
    if {$loads || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend found $name
    }
  }
  return $found
}

# Worst slack of the paths named, or none
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  set slacks [lmap end $ends { get_property $end slack }]
  if {![llength $slacks]} {
    return none
  }
  format %+.1f [tcl::mathfunc::min {*}$slacks]
}

# Top alone, with the slices' timing views
# Annotation is checked on each level alone. In the flat design a net that
# crosses into a slice counts as annotated once either of its parts is.
read_verilog $top_netlist
link $DESIGN_NAME
read_parasitics $top_spef
set top_unannotated [unannotated]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set slices [get_cells -quiet -filter "ref_name == $block" *]
if {![llength $slices]} {
  error "flat timing: no instance of $block in $top_netlist"
}
set hub_registers {}
foreach register [all_registers -cells] {
  if {[get_property $register ref_name] ne $block} {
    lappend hub_registers $register
  }
}
set view_ports [list \
  [worst max -from [all_inputs -no_clocks]] [worst min -from [all_inputs -no_clocks]] \
  [worst max -to [all_outputs]] [worst min -to [all_outputs]]]
set view_links {}
foreach slice $slices {
  set inputs [get_pins -of_objects $slice -filter "direction == input"]
  set outputs [get_pins -of_objects $slice -filter "direction == output"]
  dict set view_links [get_full_name $slice] [list \
    [worst max -from $hub_registers -to $inputs] [worst min -from $hub_registers -to $inputs] \
    [worst max -through $outputs -to $hub_registers] [worst min -through $outputs -to $hub_registers]]
}

# Slice alone, with its own constraints
read_verilog $slice_netlist
link $block
read_parasitics $slice_spef
set slice_unannotated [unannotated]
read_sdc $slice_sdc
set_propagated_clock [all_clocks]
set registers [all_registers -cells]
set slice_alone [list [worst max -from $registers -to $registers] [worst min -from $registers -to $registers]]

# Annotation of both levels
set misses {}
set unannotated_nets [concat $top_unannotated $slice_unannotated]
if {[llength $unannotated_nets]} {
  lappend misses "[llength $unannotated_nets] loaded nets unannotated"
}

# Flat design
# The slice's module takes the place of its view. Its parasitics are read
# once for each instance, under the instance's path.
link $DESIGN_NAME
read_parasitics $top_spef
set slices [get_cells -filter "ref_name == $block" *]
foreach slice $slices {
  read_parasitics -path [get_full_name $slice] $slice_spef
}

# Constraints of the mode, with the tree built
# The slice's margins are the top's, and add a doubled derate on its arrays,
# which have a typical view only. The top's constraints are those that the
# hand-off writes, whose port budgets count from the register nearest the
# mean arrival of the top's own registers at all three corners. The source
# constraints here would take the slices' registers into that mean, which at
# FF arrive about 58 ps after the top's, and would time every port against it.
read_sdc $sdc
read_sdc constraints/${block}_margins.sdc
set_propagated_clock [all_clocks]

# Whole design
set report $out/report.txt
set text [open $report w]
puts $text "Flat timing, mode $mode, corner $corner"
puts $text "Top: $top_netlist, $top_spef"
puts $text "Slices: $slice_netlist, $slice_spef, [llength $slices] instances"
puts $text "Constraints: $sdc"
puts $text "Loaded nets unannotated: top [llength $top_unannotated] [lrange $top_unannotated 0 9]"
puts $text "Loaded nets unannotated: slice [llength $slice_unannotated] [lrange $slice_unannotated 0 9]\n"
set figures {}
foreach {side check} {max setup min hold} {
  set worst_slack [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts $text [format "%-5s worst %8.1f ps  total %10.1f ps" $check $worst_slack $total]
  lappend figures [format "%s %+.1f (TNS %.1f)" $check $worst_slack $total]
  if {$worst_slack < 0} {
    lappend misses "$check slack [format %.1f $worst_slack] ps"
  }
}

# Slice links and paths inside each slice
set hub_registers {}
set slice_registers {}
set slice_names [lmap slice $slices { get_full_name $slice }]
foreach register [all_registers -cells] {
  set owner [lindex [split [get_full_name $register] /] 0]
  if {$owner ni $slice_names} {
    lappend hub_registers $register
  } else {
    dict lappend slice_registers $owner $register
  }
}
puts $text "\nWorst slack in ps of the ports, of the links from and to the hub registers and"
puts $text "of the paths inside each slice, flat and (alone): the top with the slices' views,"
puts $text "the slice with its own constraints"
set columns {"in setup" "in hold" "out setup" "out hold" "own setup" "own hold"}
puts $text [format "%-19s[string repeat " %17s" 6]" {} {*}$columns]
set flat [list \
  [worst max -from [all_inputs -no_clocks]] [worst min -from [all_inputs -no_clocks]] \
  [worst max -to [all_outputs]] [worst min -to [all_outputs]]]
set row [lmap figure $flat alone $view_ports { format "%s (%s)" $figure $alone }]
puts $text [format "%-19s[string repeat " %17s" 4]" ports {*}$row]
set link_setup {}
set link_hold {}
foreach slice $slices {
  set name [get_full_name $slice]
  set inputs [get_pins -of_objects $slice -filter "direction == input"]
  set outputs [get_pins -of_objects $slice -filter "direction == output"]
  set own [dict get $slice_registers $name]
  set flat [list \
    [worst max -from $hub_registers -through $inputs] [worst min -from $hub_registers -through $inputs] \
    [worst max -through $outputs -to $hub_registers] [worst min -through $outputs -to $hub_registers] \
    [worst max -from $own -to $own] [worst min -from $own -to $own]]
  set row [lmap figure $flat alone [concat [dict get $view_links $name] $slice_alone] { format "%s (%s)" $figure $alone }]
  puts $text [format "%-19s[string repeat " %17s" 6]" $name {*}$row]
  lappend link_setup {*}[lmap index {0 2} { lindex $flat $index }]
  lappend link_hold {*}[lmap index {1 3} { lindex $flat $index }]
}
if {"none" in [concat $link_setup $link_hold]} {
  lappend misses "a slice without link paths"
} else {
  lappend figures [format "links setup %+.1f hold %+.1f" \
    [tcl::mathfunc::min {*}$link_setup] [tcl::mathfunc::min {*}$link_hold]]
}
close $text

# Worst paths
set all_slice_registers [concat {*}[dict values $slice_registers]]
set boundary [get_pins -of_objects $slices]
foreach side {max min} {
  tee -quiet -file $report -append [list report_checks -path_delay $side -group_path_count 3 \
    -fields {fanout cap slew} -digits 1]
  tee -quiet -file $report -append [list report_checks -path_delay $side \
    -from $hub_registers -through $boundary -to $all_slice_registers -fields {fanout cap slew} -digits 1]
  tee -quiet -file $report -append [list report_checks -path_delay $side \
    -from $all_slice_registers -through $boundary -to $hub_registers -fields {fanout cap slew} -digits 1]
  tee -quiet -file $report -append [list report_checks -path_delay $side \
    -from $all_slice_registers -to $all_slice_registers -fields {fanout cap slew} -digits 1]
}

# One line for the summary
if {[info exists ::env(PROVISIONAL)]} {
  lappend figures "top from $top_netlist"
}
set verdict [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "PASS"}]
set line [format "%-5s %-2s  %s  %s" $mode $corner [join $figures "  "] $verdict]
set summary [open $out/summary.txt w]
puts $summary $line
close $summary
puts $line
if {[llength $misses]} {
  error "flat timing: [join $misses {, }]"
}
