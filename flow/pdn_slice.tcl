# Slice power grid: rails, M5 straps that are the slice's supply pins, and
# vias from the straps to the arrays' M4 stripes. The pins follow, so that
# they keep clear of the straps.

source flow/setup.tcl
read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $PDN_PIN_LAYER -width $PDN_STRAP_WIDTH -spacing $PDN_STRAP_SPACING \
  -pitch $PDN_STRAP_PITCH -offset [expr {$PDN_STRAP_PITCH / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $PDN_PIN_LAYER]

define_pdn_grid -name arrays -macro -cells {fakeram_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid arrays -layers [list M4 $PDN_PIN_LAYER]

pdngen

# Every supply net joined, cells and arrays alike
check_power_grid -net VDD
check_power_grid -net VSS

# Pins on the hub side, between the array columns and their channels
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([[[ord::get_db_block] getDieArea] xMax]) / $dbu}]
set array_width [expr {double([[[ord::get_db] findMaster fakeram_256x64] getWidth]) / $dbu}]
set column [expr {$array_width + $MACRO_PIN_CHANNEL}]
set excluded [list -exclude bottom:0-$column -exclude bottom:[expr {$width - $column}]-$width]
foreach edge {top bottom left right} {
  if {$edge ni $PIN_EDGES} {
    lappend excluded -exclude $edge:*
  }
}
# The top reaches each pin from its M6 wires through a via, so a pin is long
# enough for those vias to stand at different heights, and pins keep a few
# tracks apart, so that the top's M6 landings and their line ends fit.
set_pin_length -ver_length $PIN_LENGTH
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V {*}$excluded \
  -min_distance $PIN_MIN_TRACKS -min_distance_in_tracks

# The pins then go where the slot of release 1.1 has them, so that the
# grade fits the same place in the chip. The pin placer above still gives
# the sides and order that the table was made from.
source flow/slot_pins.tcl
place_slot_pins designs/${DESIGN_NAME}_pins.csv

write_db $build/pdn.odb
