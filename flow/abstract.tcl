# Slice views for the top: an abstract and one timing view for the corner of
# this session. Each corner has a session of its own, because with several
# loaded every view would take the slow clock to output.

source flow/setup.tcl
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
read_db $build/$source.odb

# Views are written without the boundary driver. The clock tree is built, so
# the arcs carry the slice's own insertion delay.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$source eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

file mkdir $build/abstract
write_timing_model -library_name ${DESIGN_NAME}_$corner $build/abstract/${DESIGN_NAME}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$DESIGN_NAME.lef
}
