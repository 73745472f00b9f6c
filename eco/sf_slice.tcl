# Gate-level change of the slice: only ADD and CLAIM touch the PLRU
# The touch register's D becomes the old touch term AND op_allocates, as a
# NOR2 of the term inverted and the op_allocates register's QN, which holds
# op_allocates inverted. Both gates come from the spare group nearest the
# touch register. Sourced by flow/eco_route.tcl on the base's final DEF.

proc register {name} {
  foreach inst [$::block getInsts] {
    if {[string match "$name\$_*" [$inst getName]]} {
      return $inst
    }
  }
  error "eco: no register $name"
}

proc nearest_group {inst cell} {
  lassign [$inst getLocation] x y
  set best ""
  foreach spare [$::block getInsts] {
    if {![regexp "^spare_(g\\d+)_$cell\$" [$spare getName] -> group]} continue
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $group]
    }
  }
  if {$best eq ""} {
    error "eco: no spare $cell"
  }
  puts [format "eco: spare group %s, %.1f um from [$inst getName]" [lindex $best 1] [expr {[lindex $best 0] / 1000.0}]]
  return [lindex $best 1]
}

set touch [register u_lookup.s2_touch]
set allocates [register u_lookup.op_allocates]
set group [nearest_group $touch NOR2xp67]
set inverter spare_${group}_INVx1
set nor spare_${group}_NOR2xp67

set term [[[$touch findITerm D] getNet] getName]
set allocates_n [[[$allocates findITerm QN] getNet] getName]

disconnect_pin [$touch getName] D
disconnect_pin $inverter A
disconnect_pin $nor A
disconnect_pin $nor B

connect_pin $inverter A $term
odb::dbNet_create $block eco_touch_term_n
connect_pin $inverter Y eco_touch_term_n
connect_pin $nor A eco_touch_term_n
connect_pin $nor B $allocates_n
odb::dbNet_create $block eco_touch
connect_pin $nor Y eco_touch
connect_pin [$touch getName] D eco_touch
