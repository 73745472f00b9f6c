# A copy of a placed or final level with half of its logic cells in SLVT,
# on which the SLVT check must fail

source flow/setup.tcl
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/placed.odb"}]
set db [ord::get_db]
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  # Spare cells are dont_touch, and the database refuses a new master for them
  if {[$inst isDoNotTouch]} continue
  incr count
  if {$count % 2} continue
  set twin [$db findMaster [regsub {_L$} [$master getName] {_SL}]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "SLVT copy: $swapped of $count logic cells swapped"
write_db $::env(COPY)
