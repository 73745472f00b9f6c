# Worst setup and hold slack into the D pins of the registers that an ECO
# changes, on a level's base or ECO DEF

source flow/setup.tcl
read_def $::env(DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/open_parasitics.tcl
set spef [file rootname $::env(OUT)].spef
open_extract $::env(DEF) $spef $kit_rules $kit_layer_values [lmap name $BLOCKS {file normalize [block_lef $name]}]
foreach view_corner $corners {
  read_spef -corner $view_corner $spef
}

set out [open $::env(OUT) w]
puts $out [format "%-40s %-24s %9s %9s" register driver setup_ps hold_ps]
set found 0
foreach pattern $::env(REGISTERS) {
  foreach inst [$block getInsts] {
    if {![string match "$pattern\$_*" [$inst getName]]} continue
    set pin "[$inst getName]/D"
    set driver ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    set slacks {}
    foreach min_max {max min} {
      set paths [find_timing_paths -to [get_pins $pin] -path_delay $min_max -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
    }
    puts $out [format "%-40s %-24s %9s %9s" [$inst getName] $driver {*}$slacks]
    incr found
  }
}
close $out
if {$found == 0} {
  error "eco paths: no register matches $::env(REGISTERS)"
}
puts [read [open $::env(OUT)]]
