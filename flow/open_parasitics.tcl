# Parasitics by OpenROAD's own extractor, the extraction that the sign-off
# times. The router's own extractor reads a median 12% more capacitance per
# net, and its error changes sign from net to net on M7 (runs/eco.rst,
# section Two extractions), so every stage that times routed wires reads
# these instead. The program comes from OPEN_EXTRACT, which make sets.

# DEF: the layout as written; SPEF: the file to write; RULES and
# LAYER_VALUES: the kit's extraction rules and layer values; BLOCK_LEFS: the
# abstracts of hardened blocks
proc open_extract {def spef rules layer_values block_lefs} {
  if {![info exists ::env(OPEN_EXTRACT)]} {
    error "open_extract: OPEN_EXTRACT names no program"
  }
  set ::env(DEF) $def
  set ::env(SPEF) $spef
  set ::env(RULES) $rules
  set ::env(LAYER_VALUES) $layer_values
  set ::env(BLOCK_LEFS) $block_lefs
  file delete $spef
  if {[catch {exec {*}$::env(OPEN_EXTRACT) flow/open_extract.tcl 2>@1} output]} {
    puts $output
    error "open_extract: the extraction of $def failed"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    puts $output
    error "open_extract: no parasitics written for $def"
  }
  puts "open_extract: $def extracted to $spef"
}
