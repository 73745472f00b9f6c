# Worst setup and hold of an ECO'd level in one mode and corner, on the ECO's
# final parasitics, held to the release's margins

set level $::env(LEVEL)
set build $::env(BUILD)
set update $::env(KIT_UPDATE)
set corner $::env(CORNER)
set mode $::env(MODE)
source flow/settings/$level.tcl
set_thread_count $NUM_CORES
read_db $build/final.odb

# Kit update, arrays and block views of this corner
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $update/lib/asap7sc7p5t_${group}_LVT_${corner}_nldm_*.lib]
}
foreach macro $ADDITIONAL_LEFS {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
foreach block $BLOCKS {
  read_liberty $::env(BLOCK_VIEWS)/${block}_$corner.lib
}

# The port delays are set against the mean clock arrival, so the wires come
# first.
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $build/reports
set report $build/reports/final_${mode}_$corner.rpt
close [open $report w]
foreach command {
  {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1}
  {report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1}
} {
  tee -file $report -append -quiet $command
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "final timing: %s %s, setup %.1f, hold %.1f" $mode $corner $setup $hold]
if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)} {
  error [format "final timing: %s %s misses the margins of setup %s and hold %s" $mode $corner \
    $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
}
