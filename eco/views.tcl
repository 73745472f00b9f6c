# Views of an ECO'd level: its abstract and the timing view of the corner of
# this session, with the kit update's Liberty. Each corner has a session of
# its own, because with several loaded every view would take the slow clock
# to output.

set level $::env(LEVEL)
set build $::env(BUILD)
set update $::env(KIT_UPDATE)
source flow/settings/$level.tcl
set_thread_count $NUM_CORES
read_db $build/final.odb
file mkdir $build/abstract

# Kit update, arrays and the blocks' own ECO views
set corner $::env(CORNER)
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $update/lib/asap7sc7p5t_${group}_LVT_${corner}_nldm_*.lib]
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
foreach block $BLOCKS {
  read_liberty $::env(BLOCK_VIEWS)/${block}_$corner.lib
}

# Views are written with the built tree and the ECO's extracted wires, and
# without the boundary driver where the constraints leave it out.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_timing_model -library_name ${DESIGN_NAME}_$corner $build/abstract/${DESIGN_NAME}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$DESIGN_NAME.lef
}
