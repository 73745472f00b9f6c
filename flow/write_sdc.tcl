# Constraints of one mode as the timer writes them, port delays resolved at
# all three corners together

set level $::env(LEVEL)
set build $::env(BUILD)
set mode $::env(MODE)
set out $::env(OUT)
source flow/settings/$level.tcl
set_thread_count $NUM_CORES
read_db $build/final.odb

# Updated kit at every corner, arrays and block views. With the three loaded,
# the port budgets' reference register of each clock is the one nearest the
# mean arrival at all of them. Resolved at SS alone, the top's reference for
# clk arrived 17 ps after the mean of its registers at FF, and every port's
# budget at FF moved by that much; resolved at all three, it lies within
# 0.1 ps of the mean at SS and at FF.
set corners {SS TT FF}
define_corners {*}$corners
source flow/kit.tcl
foreach corner $corners {
  foreach library [kit_libraries $corner {fakeram_256x64 fakeram_256x128}] {
    read_liberty -corner $corner $library
  }
  foreach block $BLOCKS {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
  }
}
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# The port delays are set against the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# The header's list of Liberty files is dropped, so that the file names
# nothing that an integrator would have to find, and so is the library of
# each driving cell, which names one corner's file and stopped a session of
# another corner; the cell is found by its name.
file mkdir $out
set sdc $out/${level}_$mode.sdc
write_sdc -no_timestamp $sdc
set channel [open $sdc]
set lines [lsearch -all -inline -not -regexp [split [read -nonewline $channel] \n] {^# libraries:}]
set lines [lmap line $lines { regsub {^(set_driving_cell) -library \S+ } $line {\1 } }]
close $channel
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel

# Worst slacks over the three corners, and those of each port
set channel [open $out/${level}_$mode.slacks w]
puts $channel [format "setup %.3f" [worst_slack -max]]
puts $channel [format "hold %.3f" [worst_slack -min]]
foreach port [get_ports *] {
  puts $channel [format "port %s %.3f %.3f" [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
