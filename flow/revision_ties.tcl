# Revision ties, fixed where global placement put them
# Each tie of the revision field gets a tie of the other polarity beside it,
# unconnected, so that a metal change can move the bit from one to the other.
# Both are fixed and dont_touch, with the bit's net.

proc revision_ties {pattern plan} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set rows [$block getRows]

  # Sites already taken by fixed cells, by row
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set ties {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend ties $inst
    }
  }
  set ties [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties]
  if {[llength $ties] == 0} {
    error "revision: no tie matches $pattern"
  }

  set lines {}
  set number 0
  foreach tie $ties {
    set master [[$tie getMaster] getName]
    set other [expr {[string match TIEHI* $master] ? [string map {TIEHI TIELO} $master] : [string map {TIELO TIEHI} $master]}]
    set partner_master [$db findMaster $other]
    set width [expr {[[$tie getMaster] getWidth] + [$partner_master getWidth]}]
    lassign [$tie getLocation] x y

    # The nearest free pair of sites, searched row by row outward
    set best ""
    set by_distance {}
    foreach row $rows {
      lappend by_distance [list [expr {abs([[$row getBBox] yMin] - $y)}] $row]
    }
    foreach entry [lsort -integer -index 0 $by_distance] {
      lassign $entry distance_y row
      if {$best ne "" && $distance_y > [lindex $best 0]} break
      set box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site_width) * $site_width}]
      for {set step 0} {$step < 200} {incr step} {
        set free 0
        foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
          set free 1
          if {[dict exists $taken [$box yMin]]} {
            foreach interval [dict get $taken [$box yMin]] {
              lassign $interval x1 x2
              if {$x1 < $candidate + $width && $x2 > $candidate} {
                set free 0
                break
              }
            }
          }
          if {$free} {
            set cost [expr {$distance_y + abs($candidate - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $candidate [$box yMin] [$row getOrient]]
            }
            break
          }
        }
        if {$free} break
      }
    }
    if {$best eq ""} {
      error "revision: no free sites near [$tie getName]"
    }
    lassign $best cost place_x place_y orient

    set partner [odb::dbInst_create $block $partner_master spare_revision_$number]
    set offset 0
    foreach inst [list $tie $partner] {
      $inst setOrient $orient
      $inst setLocation [expr {$place_x + $offset}] $place_y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    }
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    dict lappend taken $place_y [list $place_x [expr {$place_x + $width}]]
    set def_orient [dict get {R0 N MX FS} $orient]
    lappend lines "revision,spare_revision_$number,$other,[expr {$place_x + [[$tie getMaster] getWidth]}],$place_y,$def_orient"
    incr number
  }
  global_connect

  set out [open $plan a]
  puts $out [join $lines \n]
  close $out
  puts "Revision ties: [llength $ties], each with a tie of the other polarity beside it"
}
