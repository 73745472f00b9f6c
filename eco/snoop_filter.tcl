# Gate-level change of the top: the revision field reads 0x02
# Each bit that changes moves from its tie to the tie of the other polarity
# beside it. Sourced by flow/eco_route.tcl on the base's final DEF.

set revision_base 0x01
set revision_eco 0x02

for {set bit 0} {$bit < 8} {incr bit} {
  set base_value [expr {($revision_base >> $bit) & 1}]
  if {$base_value == (($revision_eco >> $bit) & 1)} continue
  set tie_name "u_regs.g_revision\\\[$bit\\\].u_bit.g_tie.u_tie"
  set tie [$block findInst $tie_name]
  set partner [$block findInst spare_revision_$bit]
  if {$tie eq "NULL" || $partner eq "NULL"} {
    error "eco: revision bit $bit has no tie or no tie beside it"
  }
  set pins [expr {$base_value ? {H L} : {L H}}]
  if {[[$tie findITerm [lindex $pins 0]] getNet] eq "NULL"} {
    error "eco: revision bit $bit is not $base_value in the base"
  }
  set net [[[$tie findITerm [lindex $pins 0]] getNet] getName]
  disconnect_pin $tie_name [lindex $pins 0]
  connect_pin spare_revision_$bit [lindex $pins 1] $net
  puts "eco: revision bit $bit moved from [$tie getName] to spare_revision_$bit"
}

# Read path of CTRL bit 0
# While revision bit 0 was 1, it held the read mux gate that it drives at 0,
# so the timer never saw CTRL bit 0 reach that gate, and placement left it a
# repeater chain through the hub of over 700 ps. With the bit at 0 the path
# is live and missed setup by 125 ps. The gate's input is fed again from a
# spare inverter on the register's QN, from the group nearest both.
proc trace_register {iterm} {
  # Register whose QN reaches a pin through buffers and inverters, and the
  # inversions on the way
  set inversions 0
  while 1 {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list $inst $inversions]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set iterm [$inst findITerm A]
  }
}

set ctrl [$block findInst "u_regs.ctrl_q\\\[0\\\]\$_DFFE_PP_"]
set tie_net [[[$block findInst spare_revision_0] findITerm L] getNet]
set fed 0
foreach load [$tie_net getITerms] {
  if {[$load isOutputSignal]} continue
  set gate [$load getInst]
  foreach pin [$gate getITerms] {
    if {![$pin isInputSignal] || $pin eq $load} continue
    set source [trace_register $pin]
    if {[lindex $source 0] ne $ctrl} continue

    # QN holds the register inverted, so the pin wants an inverter on QN where
    # the chain inverted an odd number of times.
    set cell [expr {[lindex $source 1] % 2 ? "INVx1" : "BUFx2"}]
    lassign [$ctrl getLocation] x1 y1
    lassign [$gate getLocation] x2 y2
    set best ""
    foreach spare [$block getInsts] {
      if {![regexp "^spare_g\\d+_$cell\$" [$spare getName]]} continue
      lassign [$spare getLocation] x y
      set distance [expr {hypot($x - $x1, $y - $y1) + hypot($x - $x2, $y - $y2)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $spare]
      }
    }
    set spare [lindex $best 1]
    set qn [[[$ctrl findITerm QN] getNet] getName]
    set gate_name [$gate getName]
    set pin_name [[$pin getMTerm] getName]
    disconnect_pin $gate_name $pin_name
    disconnect_pin [$spare getName] A
    connect_pin [$spare getName] A $qn
    odb::dbNet_create $block eco_ctrl_0_read
    connect_pin [$spare getName] Y eco_ctrl_0_read
    connect_pin $gate_name $pin_name eco_ctrl_0_read
    puts [format "eco: %s/%s fed from %s on CTRL bit 0's QN, %.1f um from the register and the gate together" \
      $gate_name $pin_name [$spare getName] [expr {[lindex $best 0] / 1000.0}]]
    incr fed
  }
}
if {$fed != 1} {
  error "eco: CTRL bit 0 reaches $fed read mux pins of revision bit 0, not one"
}
