# Clock arrival at the registers of a routed DEF, at one corner, on its
# extracted parasitics

source flow/setup.tcl
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Arrival at each register's clock pin, the midpoint of early and late as
# the port budgets take it. Arrays and hardened blocks are left out.
set clock_name $::env(CLOCK)
set arrivals {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $ADDITIONAL_LEFS || $master in $BLOCKS} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  lappend arrivals [expr {($early + $late) / 2.0}]
}
if {![llength $arrivals]} {
  error "clock arrival: no register of $clock_name"
}

set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
set line [format "clock arrival: %s %s, %d registers, mean %.1f ps, from %.1f to %.1f ps" $corner $clock_name \
  [llength $arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals]]
puts $line
set channel [open $::env(OUT) w]
puts $channel $line
close $channel
