# Timing through the read mux gates that the revision bits drive, on the top's
# final DEF or a copy of it with other tie values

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
puts $out [format "%-4s %-6s %-10s %-12s %9s %9s" bit value gate pin setup_ps hold_ps]
for {set bit 0} {$bit < 8} {incr bit} {
  set tie [$block findInst "u_regs.g_revision\\\[$bit\\\].u_bit.g_tie.u_tie"]
  set partner [$block findInst spare_revision_$bit]
  set net ""
  foreach inst [list $tie $partner] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set value [expr {[string match TIEHI* [[$inst getMaster] getName]] ? 1 : 0}]
      }
    }
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set gate [$load getInst]
    foreach pin [$gate getITerms] {
      if {![$pin isInputSignal] || $pin eq $load} continue
      set name "[$gate getName]/[[$pin getMTerm] getName]"
      set slacks {}
      foreach min_max {max min} {
        set paths [find_timing_paths -through [get_pins $name] -path_delay $min_max -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
      }
      puts $out [format "%-4s %-6s %-10s %-12s %9s %9s" $bit $value [$gate getName] $name {*}$slacks]
    }
  }
}
close $out
puts [read [open $::env(OUT)]]
