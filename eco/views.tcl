# Views of an ECO'd level: its abstract, and for a slice the timing view of
# the corner of this session, with the kit update's Liberty. Each corner has
# a session of its own, because with several loaded every view would take
# the slow clock to output.

set level $::env(LEVEL)
set build $::env(BUILD)
set update $::env(KIT_UPDATE)
source flow/settings/$level.tcl
set_thread_count $NUM_CORES
read_db $build/final.odb
file mkdir $build/abstract

if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$DESIGN_NAME.lef
  exit
}

set corner $::env(CORNER)
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $update/lib/asap7sc7p5t_${group}_LVT_${corner}_nldm_*.lib]
}
foreach macro $ADDITIONAL_LEFS {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

# Views are written without the boundary driver, with the built tree and
# the ECO's extracted wires.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_timing_model -library_name ${DESIGN_NAME}_$corner $build/abstract/${DESIGN_NAME}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$DESIGN_NAME.lef
}
