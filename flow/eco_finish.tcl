# Final database, netlist and timing of a level's ECO, from its patched DEF

source flow/setup.tcl
read_def $build/final.def

write_db $build/final.odb
write_verilog $build/final.v

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source flow/open_parasitics.tcl
open_extract $build/final.def $build/final.spef $kit_rules $kit_layer_values \
  [lmap block $BLOCKS {file normalize [block_lef $block]}]
foreach view_corner $corners {
  read_spef -corner $view_corner $build/final.spef
}
write_reports final

# The router's own extraction, for make extraction-compare only
extract_parasitics -ext_model_file $kit_rules
write_spef $build/router.spef
