# Test edit of the ECO route on the top, never a design change: the logic
# loads of the register access_addr[8] (every load of its QN but scan inputs)
# move to the QN of access_addr[14], a few um from it in the register band.
# The scan inputs stay, so the chains are unchanged. The loads are found by
# connectivity, since synthesis numbers the gates anew in each build.
proc register_output {bit} {
  set name "u_reg_port.access_addr\\\[$bit\\\]\$_DFFE_PP_"
  set register [$::block findInst $name]
  if {$register eq "NULL"} {
    error "test edit: no register $name"
  }
  set net [[$register findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "test edit: $name/QN is on no net"
  }
  return $net
}
set from [register_output 8]
set to [register_output 14]
set loads {}
foreach iterm [$from getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
  lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
if {![llength $loads]} {
  error "test edit: access_addr\[8\] has no logic load"
}
puts "test edit: [llength $loads] loads of [$from getName] move to [$to getName]: $loads"
foreach load $loads {
  disconnect_pin {*}$load
  connect_pin {*}$load [$to getName]
}
