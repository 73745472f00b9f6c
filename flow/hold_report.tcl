# Causes of the hold misses that repair is about to mend
# Every endpoint whose hold slack at the fast corner is under the repair's
# margin, with the kind of its startpoint and endpoint and, between two
# registers of the level, the clock path that the two do not share. The
# derates take 5% early of the launch side and 5% late of the capture side
# of that path, so an endpoint whose slack plus that share reaches the margin
# misses by the derate on the unshared path alone.
# Needs scan_clock_path from flow/scan_reorder.tcl.

proc hold_pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {$master in $::BLOCKS} {
    return block
  }
  return [get_property $pin lib_pin_name]
}

proc hold_report {file margin} {
  set block [ord::get_db_block]
  set arrival_of [dict create]
  set out [open $file w]
  puts $out "slack\tstart\tstart_kind\tend\tend_kind\tunshared_ps\tderate_share_ps"
  set counts [dict create]
  set between 0
  set by_derate 0
  set unshared_all {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 -corner FF] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_kind [hold_pin_kind $start]
    set end_kind [hold_pin_kind $end]
    set unshared ""
    set share ""
    if {![get_property $start is_port] && ![get_property $end is_port] && $start_kind ne "block" && $end_kind ni {block sram}} {
      set launch [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $start]]]]
      set capture [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $end]]]]
      if {$launch ne "NULL" && $capture ne "NULL" && [$launch findITerm CLK] ne "NULL" && [$capture findITerm CLK] ne "NULL"} {
        set launch_path [scan_clock_path [$launch findITerm CLK]]
        set capture_path [scan_clock_path [$capture findITerm CLK]]
        set common 0
        while {$common < min([llength $launch_path], [llength $capture_path]) \
            && [lindex $launch_path $common] eq [lindex $capture_path $common]} {
          incr common
        }
        set launch_clock [get_property [get_pins [string map {\\ {}} [$launch getName]]/CLK] arrival_min_rise]
        set capture_clock [get_property [get_pins [string map {\\ {}} [$capture getName]]/CLK] arrival_min_rise]
        set base 0.0
        if {$common > 0} {
          set node [lindex $launch_path $common-1]
          set master [[[$block findInst $node] getMaster] getName]
          set pin [get_pins -quiet [string map {\\ {}} $node]/[expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
          if {[llength $pin]} {
            set base [get_property $pin arrival_min_rise]
            # An inverting cell of the tree passes the rise as a fall.
            if {$base > $launch_clock} {
              set base [get_property $pin arrival_min_fall]
            }
          }
        }
        set unshared [expr {($launch_clock - $base) + ($capture_clock - $base)}]
        set share [expr {0.05 * $unshared / 0.95}]
        incr between
        lappend unshared_all $unshared
        if {$slack + $share >= $margin} {
          incr by_derate
        }
      }
    }
    dict incr counts "$start_kind>$end_kind"
    puts $out [join [list [format %.1f $slack] [get_full_name $start] $start_kind [get_full_name $end] $end_kind \
      [expr {$unshared eq "" ? "" : [format %.1f $unshared]}] [expr {$share eq "" ? "" : [format %.1f $share]}]] \t]
  }
  close $out
  set total 0
  set kinds {}
  foreach key [lsort [dict keys $counts]] {
    incr total [dict get $counts $key]
    lappend kinds "$key [dict get $counts $key]"
  }
  set median 0
  if {[llength $unshared_all]} {
    set median [lindex [lsort -real $unshared_all] [expr {[llength $unshared_all] / 2}]]
  }
  puts "hold report: $total endpoints under the margin of $margin ps at the fast corner, by start and end: [join $kinds {, }]"
  puts [format "hold report: %d between two registers of the level, unshared clock path median %.0f ps; %d of them reach the margin without the derate on that path" \
    $between $median $by_derate]
}
