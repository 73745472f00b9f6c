# Synthesis of one level
# With OUT ending in /units, the units are kept apart for a count of their cells.
lassign $argv top out sdc blackboxes
set sources [lrange $argv 4 end]
file mkdir $out

set_thread_count 4

# Updated kit at the slow corner, in LVT alone, arrays last. SLVT is left to
# setup repair in layout.
source flow/kit.tcl
set kit_flavors LVT
foreach library [kit_libraries SS {fakeram_256x64 fakeram_256x128}] {
  read_liberty $library
}
foreach lef [kit_lefs {fakeram_256x64 fakeram_256x128}] {
  read_lef $lef
}

# Every flop must have a scan twin (DFFHQN to SDFH) and take the rising edge.
set_dont_use {DFFHQx4_ASAP7_75t_L DFFL* DFFASR* DHL* DLL* SDF*}
set_tie_cells -per_port

# Registers as written, so that equivalence and sign-off pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The layout netlist is flat, with registers named by their path, as the
# constraints name them. The count of cells by unit keeps every unit whole.
if {[file tail $out] eq "units"} {
  set_keep_hierarchy -all
}

foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_estimate > $out/estimate.txt
write_netlist -flat -paths $out/netlist.v
