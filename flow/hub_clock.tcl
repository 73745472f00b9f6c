# A delay shared by the hub's registers at the root of the top's clock tree
# The tree from clk is balanced against the slices' own insertion delay.
# Left to the tree builder, the hub's part of that delay is spread along its
# branches, where the derates take it on both clock paths of a path between
# two hub registers. A chain of buffers at the root of the hub's side holds
# it instead, shared by every hub register and clock gate. The slices' clock
# pins stay on clk, and the tree builder still builds the whole tree from
# clk, through the chain, and balances it, the gated branches included.
proc hub_delay_chain {stages cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set clock_net [$port getNet]
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} continue
    lappend loads [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
  if {![llength $loads]} {
    error "hub clock: no hub sinks on clk"
  }

  # The chain starts beside the clock port and runs inward along the hub band.
  set box [$port getBBox]
  set x [expr {double([$box xMax]) / $dbu + 2.0}]
  set y [expr {double([$box yMin]) / $dbu}]
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name hub_clock_delay -net_name hub_clock]
  for {set stage 2} {$stage <= $stages} {incr stage} {
    set net [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
    set inst [insert_buffer -buffer_cell $cell -net $net -location [list [expr {$x + 2.0 * $stage}] $y] \
      -buffer_name hub_clock_delay -net_name hub_clock]
  }
  puts "hub clock: [llength $loads] hub sinks behind a chain of $stages $cell, the slices' clock pins left on clk"
}
