# Slice floorplan: outline from the netlist, array columns, pins on the hub side

source flow/setup.tcl
read_verilog $build/synth/netlist.v
link_design $DESIGN_NAME
read_constraints
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Arrays by role, in the order of their names
proc arrays {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: $count arrays should match $pattern, [llength $found] do"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
lassign [arrays $TAG_MACROS 4] t0 t1 t2 t3
lassign [arrays $POOL_MACROS 2] p0 p1
lassign [arrays $VECTOR_MACROS 2] v0 v1

# Netlist area, each flop counted as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline's height is a column of three arrays and a band of rows above
# it, whose rails join the straps over the columns to the rest of the grid.
# Its width follows from the utilization, unless the settings keep the width
# of an earlier slot (SLOT_WIDTH).
set site [[lindex [$db getLibs] 0] findSite $PLACE_SITE]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set array_height [expr {double([[$t0 getMaster] getHeight]) / $dbu}]
set array_width [expr {double([[$t0 getMaster] getWidth]) / $dbu}]
set column_pitch [expr {$array_height + $MACRO_STACK_GAP}]
set column_height [expr {$CORE_HEIGHT_MACROS * $array_height + ($CORE_HEIGHT_MACROS - 1) * $MACRO_STACK_GAP}]
set height [expr {ceil(($column_height + $CORE_TOP_BAND) / $row_height) * $row_height}]
set core_area [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set width [expr {[info exists SLOT_WIDTH] ? $SLOT_WIDTH : ceil($core_area / $height / $site_width) * $site_width}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $PLACE_SITE
source $platform/openRoad/make_tracks.tcl
puts [format "Floorplan: %.2f x %.2f um, cells %.1f um2, arrays %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
odb::dbDoubleProperty_create $block netlist_area [expr {$cell_area + $macro_area}]

# The rail on the south edge gets no vias up to the straps, since they would
# stand half outside the die, so the first row is left out. A clock root
# there once saw 1.4% of drop on VSS.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} {
    odb::dbRow_destroy $row
  }
}

# Array columns
# Tag ways 0 to 3 and pool 0 stand on the west edge, mirrored so that their
# pins face the west logic band. Ways 4 to 7 and pool 1 on the east edge face
# the east band. The pools sit at the south end, next to the result queue and
# the pins. Places are kept on the M4 pitch, so that the pins meet tracks.
proc on_pitch {value} {
  expr {floor($value / 0.048) * 0.048}
}
set east [on_pitch [expr {$width - $array_width}]]
# Arrays in a column stand a small gap apart. Abutted, the lowest pin of the
# upper array lies too close to the obstruction of the lower one for the
# router to reach it within the spacing rules.
place_macro -macro_name [$p0 getName] -location "0 0" -orientation MY
place_macro -macro_name [$t1 getName] -location "0 $column_pitch" -orientation MY
place_macro -macro_name [$t0 getName] -location "0 [expr {2 * $column_pitch}]" -orientation MY
place_macro -macro_name [$p1 getName] -location "$east 0" -orientation R0
place_macro -macro_name [$t3 getName] -location "$east $column_pitch" -orientation R0
place_macro -macro_name [$t2 getName] -location "$east [expr {2 * $column_pitch}]" -orientation R0

# Vector pair, back to back in the middle and level with the tops of the
# columns, V0 facing the west band and V1 the east band. The band below them
# holds the final way select, PLRU and free map, and the queues next to the pins.
set vector_height [expr {double([[$v0 getMaster] getHeight]) / $dbu}]
set middle [on_pitch [expr {$width / 2}]]
set north [on_pitch [expr {$column_height - $vector_height}]]
place_macro -macro_name [$v0 getName] -location "[expr {$middle - $array_width}] $north" -orientation R0
place_macro -macro_name [$v1 getName] -location "$middle $north" -orientation MY

# Pin channels
# The arrays' pins are all on one edge, on M4. A soft blockage keeps a channel
# in front of them clear of other logic, for their wires and hold buffers.
proc pin_channel {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region "$x1 $y0 [expr {$x1 + $::MACRO_PIN_CHANNEL}] $y1" -soft
  } else {
    create_blockage -region "[expr {$x0 - $::MACRO_PIN_CHANNEL}] $y0 $x0 $y1" -soft
  }
}
foreach inst [list $t0 $t1 $t2 $t3 $p0 $p1 $v0 $v1] {
  pin_channel $inst
}

# Taps, in rows that stop a halo short of every array
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

check_macros

write_db $build/floorplan.odb
