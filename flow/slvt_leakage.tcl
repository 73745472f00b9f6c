# Leakage that the SLVT cells of a final level add, at one corner: the
# level's leakage as built, and again with each SLVT cell in its LVT twin

source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/final.spef

proc leakage {} {
  tee -variable text {report_power -digits 7}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> value]} {
    error "slvt leakage: no total row in the power report"
  }
  return $value
}

set built [leakage]
set db [ord::get_db]
set swapped 0
set logic 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr logic
  if {![string match *_SL [$master getName]]} continue
  set twin [$db findMaster [regsub {_SL$} [$master getName] {_L}]]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    error "slvt leakage: no LVT twin for [$inst getName] ([$master getName])"
  }
  incr swapped
}
set lvt [leakage]
puts [format "slvt leakage: %s at %s, %d of %d logic cells in SLVT (%.1f%%), leakage %.1f uW as built and %.1f uW in LVT, %.1f uW added" \
  $level $corner $swapped $logic [expr {100.0 * $swapped / $logic}] [expr {$built * 1e6}] [expr {$lvt * 1e6}] [expr {($built - $lvt) * 1e6}]]
