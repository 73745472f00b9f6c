# Setup paths of the top at SS in func mode, with the slices' views and one
# extraction of the top's wires, for the comparison of two extractions

source flow/settings/snoop_filter.tcl
set_thread_count $NUM_CORES
set library_dir $::env(LIBRARY_DIR)
set out $::env(OUT)

# Views at the slow corner
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $library_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach array {fakeram_256x64 fakeram_256x128} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$array.lib
}
read_liberty $::env(SLICE_VIEW)

# Netlist, the extraction under test and the mode's constraints
read_verilog $::env(NETLIST)
link_design snoop_filter
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/snoop_filter_func.sdc
set_propagated_clock [all_clocks]

# Worst paths, and each path named in PATHS as {from to}
set channel [open $out w]
puts $channel "spef $::env(SPEF)"
puts $channel [format "worst setup %.1f" [worst_slack -max]]
foreach end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  puts $channel [format "path %s %s %.1f" [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
set index 0
proc point {name} {
  set port [get_ports -quiet $name]
  expr {[llength $port] ? $port : [get_pins $name]}
}
foreach {from to} $::env(PATHS) {
  set found [find_timing_paths -path_delay max -from [point $from] -to [point $to]]
  if {[llength $found]} {
    puts $channel [format "named %s %s %.1f" $from $to [get_property [lindex $found 0] slack]]
  } else {
    puts $channel "named $from $to none"
  }
  incr index
  report_checks -path_delay max -from [point $from] -to [point $to] -fields {cap slew fanout} -digits 1 > $out.$index.rpt
}
close $channel
