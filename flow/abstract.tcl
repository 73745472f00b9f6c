# Slice views for the top: an abstract and one timing view for the corner of
# this session. Each corner has a session of its own, because with several
# loaded every view would take the slow clock to output.

source flow/setup.tcl
read_db $build/placed.odb

# Views are written without the boundary driver.
set ::timing_view 1
read_constraints
estimate_parasitics -placement

file mkdir $build/abstract
write_timing_model -library_name ${DESIGN_NAME}_$corner $build/abstract/${DESIGN_NAME}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$DESIGN_NAME.lef
}
