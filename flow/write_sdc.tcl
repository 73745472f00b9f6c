# Constraints of one mode as the timer writes them, port delays resolved at SS

set level $::env(LEVEL)
set build $::env(BUILD)
set mode $::env(MODE)
set out $::env(OUT)
source flow/settings/$level.tcl
set_thread_count $NUM_CORES
read_db $build/final.odb

# Updated kit at the slow corner, arrays and block views
source flow/kit.tcl
foreach library [kit_libraries SS {fakeram_256x64 fakeram_256x128}] {
  read_liberty $library
}
foreach block $BLOCKS {
  read_liberty $::env(BLOCK_VIEWS)/${block}_SS.lib
}
read_spef $build/final.spef

# The port delays are set against the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# The header's list of Liberty files is dropped, so that the file names
# nothing that an integrator would have to find.
file mkdir $out
set sdc $out/${level}_$mode.sdc
write_sdc -no_timestamp $sdc
set channel [open $sdc]
set lines [lsearch -all -inline -not -regexp [split [read -nonewline $channel] \n] {^# libraries:}]
close $channel
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel

# Worst slacks, and those of each port
set channel [open $out/${level}_$mode.slacks w]
puts $channel [format "setup %.3f" [worst_slack -max]]
puts $channel [format "hold %.3f" [worst_slack -min]]
foreach port [get_ports *] {
  puts $channel [format "port %s %.3f %.3f" [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
