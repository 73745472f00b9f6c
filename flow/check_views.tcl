# Timing views of a level read back at the three corners

set design $::env(DESIGN)
set views $::env(VIEWS)
set samples $::env(PORTS)
set corners {SS TT FF}
set misses {}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${design}_$corner.lib
}
set cell [get_lib_cells ${design}_SS/$design]

# Arcs by port
# Each port's related clock comes from its arcs.
set arcs {}
set clock_of {}
foreach arc_set [$cell timing_arc_sets] {
  set from [[$arc_set from] name]
  set to [[$arc_set to] name]
  set role [$arc_set role]
  switch -- $role {
    setup - hold { dict lappend arcs $to $role; dict set clock_of $to $from }
    "Reg Clk to Q" { dict lappend arcs $to clock_to_output; dict set clock_of $to $from }
    combinational { dict lappend arcs $to combinational }
  }
}

# Wrapper with one instance of the view, its ports named as the view's
set directions {}
set bits_of {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} continue
  set name [$port name]
  set index {}
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name $direction
  dict lappend bits_of $name {*}$index
}
set wrapper [file normalize $::env(OUT)/${design}_views.v]
file mkdir [file dirname $wrapper]
set channel [open $wrapper w]
puts $channel "module ${design}_views ([join [dict keys $directions] {, }]);"
set connections {}
dict for {name bits} $bits_of {
  set range {}
  if {[llength $bits]} {
    set bits [lsort -integer $bits]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  puts $channel "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
puts $channel "  $design view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_views

foreach clock [lsort -unique [dict values $clock_of]] {
  create_clock -name $clock -period 10000 [get_ports $clock]
}
set_input_transition 10 [all_inputs]
set_load 10 [all_outputs]
dict for {port clock} $clock_of {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Sample ports at every corner
# Each sample must have its arcs, with delays that fall from SS to TT to FF.
# An output gives its clock to output delay, an input its setup and hold
# times and their sum, the window in which the input must be stable. On an
# ideal clock the timer takes the view's insertion delay off the clock pin,
# so the arc is the arrival less that latency.
proc arc_value {side corner args} {
  set ends [find_timing_paths -path_delay $side -corner $corner {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  if {[$end is_output_delay]} {
    return [sta::time_sta_ui [expr {[$end data_arrival_time] - [$end source_clk_latency]}]]
  }
  return [sta::time_sta_ui [$end margin]]
}
puts [format "%-18s %-16s %10s %10s %10s" port arc SS TT FF]
foreach sample $samples {
  set found [expr {[dict exists $arcs $sample] ? [dict get $arcs $sample] : {}}]
  set figures {}
  if {[get_property [get_ports $sample] direction] eq "output"} {
    if {"clock_to_output" ni $found} {
      lappend misses "$sample has no clock to output arc"
      continue
    }
    dict set figures "clock to output" [lmap corner $corners { arc_value max $corner -to [get_ports $sample] }]
    set ordered [dict get $figures "clock to output"]
  } else {
    if {"setup" ni $found || "hold" ni $found} {
      lappend misses "$sample has no setup or no hold arc"
      continue
    }
    dict set figures setup [lmap corner $corners { arc_value max $corner -to [get_pins view/$sample] }]
    dict set figures hold [lmap corner $corners { arc_value min $corner -to [get_pins view/$sample] }]
    dict set figures window [lmap setup [dict get $figures setup] hold [dict get $figures hold] {
      expr {$setup ne "" && $hold ne "" ? $setup + $hold : ""}
    }]
    set ordered [dict get $figures window]
  }
  dict for {arc values} $figures {
    puts [format "%-18s %-16s %10s %10s %10s" $sample $arc {*}[lmap value $values {
      expr {$value eq "" ? "none" : [format %.1f $value]}
    }]]
  }
  if {"" in [concat {*}[dict values $figures]]} {
    lappend misses "$sample has no path at a corner"
  } elseif {!([lindex $ordered 0] > [lindex $ordered 1] && [lindex $ordered 1] > [lindex $ordered 2] && [lindex $ordered 2] > 0)} {
    lappend misses "$sample does not fall from SS to TT to FF: [lmap value $ordered { format %.1f $value }]"
  }
}

# Arcs over every port
set inputs 0
set outputs 0
set bare {}
dict for {name bits} $bits_of {
  foreach bit [expr {[llength $bits] ? [lmap index $bits { string cat $name \[ $index \] }] : [list $name]}] {
    if {![dict exists $arcs $bit]} {
      if {$bit ni [dict values $clock_of]} {
        lappend bare $bit
      }
      continue
    }
    if {[dict get $directions $name] eq "input"} {
      incr inputs
    } else {
      incr outputs
    }
  }
}
puts "$design views: $inputs inputs and $outputs outputs with arcs, [llength $bare] ports without ([lrange $bare 0 9])"

foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  error "$design views: [llength $misses] misses"
}
