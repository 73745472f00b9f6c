# Test edit of the ECO route on the slice, never a design change: the D pin
# of s2_touch moves to the QN of the register s2_array_error in the same
# pipeline stage. Both are found by the names that the RTL gives them, since
# synthesis numbers its gates anew in each build.
proc find_register {name} {
  set register [$::block findInst $name]
  if {$register eq "NULL"} {
    error "test edit: no register $name"
  }
  return $register
}
set touch {u_lookup.s2_touch$_SDFF_PP0_}
find_register $touch
set source [[[find_register {u_lookup.s2_array_error$_SDFF_PP0_}] findITerm QN] getNet]
if {$source eq "NULL"} {
  error "test edit: the QN of s2_array_error is on no net"
}
puts "test edit: D of $touch moves to [$source getName]"
disconnect_pin $touch D
connect_pin $touch D [$source getName]
