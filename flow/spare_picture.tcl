# Layout picture of a level's spare groups and the cells that its ECO reconnected
set level $::env(LEVEL)
source flow/settings/$level.tcl

source flow/kit.tcl
foreach lef [kit_lefs $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach block $BLOCKS {
  read_lef [block_lef $block]
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Spare plan
set spares {}
set group_ties {}
set group_of [dict create]
set groups [dict create]
set plan [open $::env(SPARES)]
foreach line [split [read $plan] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "group,*" $line]} continue
  lassign [split $line ","] group instance
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "spare picture: $instance of the plan is not in $::env(DEF)"
  }
  lappend spares $inst
  dict set group_of $inst $group
  if {$group ne "revision"} {
    dict lappend groups $group $inst
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend group_ties $inst
    }
  }
}
close $plan

# Changed nets
set changed_nets {}
set edited [open $::env(EDITED_NETS)]
foreach line [split [read $edited] "\n"] {
  if {![llength $line]} continue
  if {[$block findNet [lindex $line 0]] eq "NULL"} {
    error "spare picture: changed net [lindex $line 0] is not in $::env(DEF)"
  }
  lappend changed_nets [lindex $line 0]
}
close $edited

# Used spares
# A group's tie net changes when the ECO takes inputs off it, so a pin on a
# net that a group's tie drives does not count as use. The revision field's
# spare ties drive the bits that moved.
set used {}
set used_by_group [dict create]
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $changed_nets} continue
    set tie_net 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [$pin getInst] in $group_ties} {
        set tie_net 1
      }
    }
    if {!$tie_net && $inst ni $used} {
      lappend used $inst
      dict lappend used_by_group [dict get $group_of $inst] $inst
    }
  }
}
puts "spare picture: [llength $spares] spare cells in [dict size $groups] groups,\
  [llength $used] used: [lmap inst $used {$inst getName}]"

# Labels
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.2}]
set label_size [expr {[info exists ::env(LABEL_SIZE)] ? $::env(LABEL_SIZE) : 8}]

# A group's name stands beside its east end. Two groups in neighbouring rows
# would overlap their names, so a name that falls on an earlier one moves up
# by a line, about 1.5 times the font's size in pixels.
set line_height [expr {1.5 * $label_size * $resolution}]
set labels {}
set placed {}
dict for {group members} $groups {
  set east 0
  foreach inst $members {
    set east [expr {max($east, [[$inst getBBox] xMax])}]
  }
  set box [[lindex $members 0] getBBox]
  set x [expr {[ord::dbu_to_microns $east] + 0.5}]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach point $placed {
    lassign $point other_x other_y
    if {abs($other_x - $x) < 10 && abs($other_y - $y) < $line_height} {
      set y [expr {$other_y + $line_height}]
    }
  }
  lappend placed [list $x $y]
  lappend labels [list $x $y "left center" cyan $group]
}

# Used cells named west of them, by group
dict for {group members} $used_by_group {
  set west ""
  foreach inst $members {
    set box [$inst getBBox]
    if {$west eq "" || [$box xMin] < $west} {
      set west [$box xMin]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set names [lmap inst $members {string range [$inst getName] [string length "spare_${group}_"] end}]
  lappend labels [list [expr {[ord::dbu_to_microns $west] - 0.5}] [ord::dbu_to_microns $middle] "right center" white "$group $names"]
}

# A picture that cannot be written only gives a warning, so the old one is
# removed first and the new one must exist afterwards.
file delete -force $::env(PICTURE)

# Highlight groups 2, 3 and 4 draw in cyan, magenta and red.
gui::show {
  foreach inst $spares {
    gui::highlight_inst [$inst getName] 2
  }
  foreach net $changed_nets {
    gui::highlight_net $net 3
  }
  foreach inst $used {
    gui::highlight_inst [$inst getName] 4
  }
  foreach label $labels {
    lassign $label x y anchor color text
    add_label -position [list $x $y] -anchor $anchor -color $color -size $label_size $text
  }

  # Cells and arrays without their wiring, so that the highlights stand out
  gui::set_display_controls "Nets/*" visible false
  save_image -resolution $resolution $::env(PICTURE)
} false
if {![file exists $::env(PICTURE)]} {
  error "spare picture: $::env(PICTURE) was not written"
}
