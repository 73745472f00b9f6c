# Top power grid: rails and M5 straps where the top's cells stand, an M8 and
# M9 mesh over the strip, and vias from the mesh down to the slices' M5
# straps. The pins follow, so that they keep clear of the straps.

source flow/setup.tcl
read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $PDN_STRAP_LAYER -width $PDN_STRAP_WIDTH -spacing $PDN_STRAP_SPACING \
  -pitch $PDN_STRAP_PITCH -offset [expr {$PDN_STRAP_PITCH / 2}]
add_pdn_stripe -grid core -layer M8 -width $PDN_MESH_WIDTH -pitch $PDN_MESH_PITCH \
  -offset [expr {$PDN_MESH_PITCH / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $PDN_MESH_WIDTH -pitch $PDN_MESH_PITCH \
  -offset [expr {$PDN_MESH_PITCH / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $PDN_STRAP_LAYER]
add_pdn_connect -grid core -layers [list $PDN_STRAP_LAYER M8] -cut_pitch $PDN_STACK_CUT_PITCH -max_rows $PDN_STACK_ROWS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The mesh reaches down to each slice's own M5 straps.
define_pdn_grid -name slices -macro -cells {sf_slice} -voltage_domains CORE -grid_over_boundary \
  -halo "$MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y"
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch $PDN_STACK_CUT_PITCH -max_rows $PDN_STACK_ROWS

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Pins
# Home-agent pins on the west edge of the hub and back-invalidation pins on
# its east edge. The register port is on the north edge. Each slice's scan
# ports lie on the edge of its half, and the top's own chains are divided
# between both.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set block [ord::get_db_block]
set hub_bottom [[odb::dbDoubleProperty_find $block hub_bottom] getValue]
set hub_top [[odb::dbDoubleProperty_find $block hub_top] getValue]
set hub_edge "[format %.3f $hub_bottom]-[format %.3f $hub_top]"
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
set slices [lmap pair [lsort -integer -index 0 $slices] { lindex $pair 1 }]
set_io_pin_constraint -pin_names [ports $HOME_PINS] -region left:$hub_edge
set_io_pin_constraint -pin_names [ports $BINV_PINS] -region right:$hub_edge
set_io_pin_constraint -pin_names [ports $REGISTER_PINS] -region top:*

# A slice's scan ports stand on the west edge beside the half of the slice
# that holds its pins, so that their wires stay short in functional mode,
# where they are held to the home-agent budget. The top's own chains are
# divided between the short edges.
proc pin_half {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set middle [expr {($y0 + $y1) / 2}]
  if {[$inst getOrient] eq "MX"} {
    return [format "%.3f-%.3f" $middle $y1]
  }
  return [format "%.3f-%.3f" $y0 $middle]
}
set beside {}
set north {}
set south {}
foreach port [concat [get_ports $SCAN_IN_PORT*] [get_ports $SCAN_OUT_PORT*]] {
  set slice ""
  foreach iterm [[$block findNet [get_full_name $port]] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set slice [$iterm getInst]
    }
  }
  if {$slice ne ""} {
    dict lappend beside $slice [get_full_name $port]
    continue
  }
  regexp {\[(\d+)\]} [get_full_name $port] -> index
  lappend [expr {$index % 2 ? "south" : "north"}] [get_full_name $port]
}
dict for {slice names} $beside {
  set_io_pin_constraint -pin_names $names -region left:[pin_half $slice]
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

# The pins then go where the slot of release 1.1 has them, so that the
# grade fits the same place in the chip. The pin placer above still gives
# the sides and order that the table was made from.
source flow/slot_pins.tcl
place_slot_pins designs/${DESIGN_NAME}_pins.csv

write_db $build/pdn.odb
