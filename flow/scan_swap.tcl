# Each flop becomes the scan flop of its drive, with its scan enable on the
# port. The kit has no scan_replace, so the swap is done here.
# Scan inputs stay open until the chains are stitched by place.

source flow/setup.tcl
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp {^DFFHQNx(\d)_(.*)$} [[$inst getMaster] getName] -> drive suffix
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}
global_connect
check_supplies
puts "Scan flops: [llength $flops]"

write_db $build/scan.odb
