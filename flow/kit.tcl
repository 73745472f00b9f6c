# Views of the updated kit, which every session of the flow reads
# The update leaves out the banned xp33 drives and raises the M1 to M4
# capacitance. make kit-update derives it from the installed kit into the
# folder that KIT names. Cells come in LVT, the flow's own flavor, and in
# SLVT, which only setup repair may choose.

set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(KIT)] || ![file isdirectory $::env(KIT)]} {
  error "kit: KIT names no folder of the updated kit"
}
set kit $::env(KIT)
set kit_rules $kit/rcx_patterns.rules
set kit_layer_values $kit/setRC.tcl
set kit_flavors {LVT SLVT}

# Technology, cells and arrays
proc kit_lefs {arrays} {
  set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach suffix {L SL} {
    lappend lefs $::kit/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  }
  foreach array $arrays {
    lappend lefs $::platform/lef/$array.lef
  }
  foreach lef $lefs {
    if {![file exists $lef]} {
      error "kit: $lef is missing"
    }
  }
  return $lefs
}

# Cell and array timing views of one corner
proc kit_libraries {corner arrays} {
  set files {}
  foreach flavor $::kit_flavors {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set found [glob -nocomplain $::kit/lib/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib]
      if {[llength $found] != 1} {
        error "kit: [llength $found] views of $group $flavor at $corner in $::kit/lib, not one"
      }
      lappend files {*}$found
    }
  }
  foreach array $arrays {
    lappend files $::platform/lib/NLDM/$array.lib
  }
  return $files
}

# Abstract and timing views of a hardened block, from BLOCK_VIEWS
proc block_lef {block} {
  return [file join $::env(BLOCK_VIEWS) $block.lef]
}
proc block_library {block corner} {
  return [file join $::env(BLOCK_VIEWS) ${block}_$corner.lib]
}
