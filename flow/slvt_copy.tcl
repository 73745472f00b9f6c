# A copy of a placed level with half of its logic cells in SLVT, on which
# the floorplan check must fail

source flow/setup.tcl
read_db $build/placed.odb
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr count
  if {$count % 2} continue
  set twin [$db findMaster [regsub {_L$} [$master getName] {_SL}]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "SLVT copy: $swapped of $count logic cells swapped"
write_db $::env(COPY)
