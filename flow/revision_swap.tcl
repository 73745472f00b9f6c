# Edits of a scratch copy of the top: every revision bit moved to the tie of
# the other polarity beside it, so that the paths that each bit's constant
# blocks in the base are timed. Sourced by flow/eco_route.tcl; never a
# design change.

for {set bit 0} {$bit < 8} {incr bit} {
  set tie_name "u_regs.g_revision\\\[$bit\\\].u_bit.g_tie.u_tie"
  set tie [$block findInst $tie_name]
  set pins [expr {[string match TIEHI* [[$tie getMaster] getName]] ? {H L} : {L H}}]
  set net [[[$tie findITerm [lindex $pins 0]] getNet] getName]
  disconnect_pin $tie_name [lindex $pins 0]
  connect_pin spare_revision_$bit [lindex $pins 1] $net
}
