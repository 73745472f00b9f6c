# Top floorplan: a strip of eight slices with the hub in the middle

source flow/setup.tcl
read_verilog $build/synth/netlist.v
link_design $DESIGN_NAME
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
proc on_pitch {value} {
  expr {floor($value / 0.048) * 0.048}
}

# Slices in the order of their index
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)} [$inst getName] -> index
    lappend found [list $index $inst]
  }
}
set slices [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]

# Strip, from north to south: register band under the register pins, slices
# 0 to 3, the hub, slices 4 to 7
set site [[lindex [[ord::get_db] getLibs] 0] findSite $PLACE_SITE]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set south_count [expr {[llength $slices] - $SLICES_NORTH}]
set stack [expr {$slice_height * [llength $slices] + $SLICE_CHANNEL * ([llength $slices] - 2)}]
set height [expr {ceil(($stack + $HUB_BAND + $REGISTER_BAND) / $row_height) * $row_height}]
set width [expr {ceil($CORE_WIDTH / $site_width) * $site_width}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $PLACE_SITE
source $platform/openRoad/make_tracks.tcl

# Every slice turns its pin edge to the hub, so the slices south of it are
# mirrored top to bottom.
set x [on_pitch [expr {($width - $slice_width) / 2}]]
set pitch [expr {$slice_height + $SLICE_CHANNEL}]
set hub_bottom [expr {$south_count * $pitch - $SLICE_CHANNEL}]
set hub_top [expr {$hub_bottom + $HUB_BAND}]
foreach inst $slices {
  set position [lsearch $slices $inst]
  if {$position < $SLICES_NORTH} {
    set y [expr {$hub_top + ($SLICES_NORTH - 1 - $position) * $pitch}]
    set orientation R0
  } else {
    set y [expr {($south_count - 1 - ($position - $SLICES_NORTH)) * $pitch}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location "$x [on_pitch $y]" -orientation $orientation
}
puts [format "Floorplan: %.2f x %.2f um, hub from %.2f to %.2f um" $width $height $hub_bottom $hub_top]
odb::dbDoubleProperty_create $block hub_bottom $hub_bottom
odb::dbDoubleProperty_create $block hub_top $hub_top

# Taps, in rows that stop a halo short of every slice
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

check_macros

write_db $build/floorplan.odb
