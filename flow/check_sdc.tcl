# A written SDC against its source constraints

set level $::env(LEVEL)
set sdc $::env(SDC)
source flow/settings/$level.tcl
set_thread_count $NUM_CORES
set misses {}

# Nothing sourced or read, and no file named
set channel [open $sdc]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[regexp {^\s*(source|read_\w+|exec|open)\M|\.(tcl|sdc|lib|v|spef)\M|/opt/} $line]} {
    lappend misses "names or reads a file: $line"
  }
}

# Netlist with the Liberty and parasitics of every corner, as the file was
# written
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
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# Read without a warning
tee -variable messages [list read_sdc $sdc]
foreach line [regexp -all -inline -line {^\[WARNING .*} $messages] {
  lappend misses "reading: $line"
}

# Slacks of the source constraints, from the session that wrote the file,
# to be met within 1 ps
set channel [open $::env(SLACKS)]
set source_ports {}
foreach line [split [read -nonewline $channel] \n] {
  switch [lindex $line 0] {
    setup { set source_setup [lindex $line 1] }
    hold { set source_hold [lindex $line 1] }
    port { dict set source_ports [lindex $line 1] [lrange $line 2 3] }
  }
}
close $channel

proc compare {name written source} {
  if {$written != $source && abs($written - $source) > 1.0} {
    lappend ::misses [format "%s %.3f ps, source %.3f ps" $name $written $source]
  }
}
set setup [worst_slack -max]
set hold [worst_slack -min]
compare "setup slack" $setup $source_setup
compare "hold slack" $hold $source_hold
set ports [get_ports *]
foreach port $ports {
  set name [get_full_name $port]
  if {![dict exists $source_ports $name]} {
    lappend misses "port $name not in the source"
    continue
  }
  lassign [dict get $source_ports $name] source_max source_min
  compare "port $name setup slack" [get_property $port slack_max] $source_max
  compare "port $name hold slack" [get_property $port slack_min] $source_min
}

puts [format "%s: setup %.3f ps (source %.3f), hold %.3f ps (source %.3f), %d ports, %d misses" \
  [file tail $sdc] $setup $source_setup $hold $source_hold [llength $ports] [llength $misses]]
foreach miss [lrange $misses 0 9] {
  puts "MISS $miss"
}
if {[llength $misses]} {
  error "[file tail $sdc]: [llength $misses] misses"
}
