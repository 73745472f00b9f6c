# Filler cells, final database, netlist and timing on extracted wires

source flow/setup.tcl
read_db $build/routed.odb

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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# Extracted in a session of two corners, the fast corner's hold read 27 ps
# worse than in a session of its own. Each corner reads the written
# parasitics, as sign-off does.
foreach view_corner $corners {
  read_spef -corner $view_corner $build/final.spef
}
write_reports final
