# Filler cells, final database, netlist and timing on extracted wires

source flow/setup.tcl
read_db $build/repaired.odb

# Plain fillers only: the kit's decap cells carry M1 shapes that would meet
# the routed wires.
filler_placement $FILL_CELLS
check_placement -verbose
global_connect
check_supplies

# The database and DEF are written before extraction.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Parasitics as the sign-off extracts them, read by each corner as the
# sign-off does: extracted in a session of two corners, the fast corner's
# hold once read 27 ps worse than in a session of its own.
source flow/open_parasitics.tcl
open_extract $build/final.def $build/final.spef $kit_rules $kit_layer_values \
  [lmap block $BLOCKS {file normalize [block_lef $block]}]
foreach view_corner $corners {
  read_spef -corner $view_corner $build/final.spef
}
write_reports final

# The router's own extraction, kept only to be compared with OpenROAD's
# (make extraction-compare); nothing else reads it.
extract_parasitics -ext_model_file $kit_rules
write_spef $build/router.spef
