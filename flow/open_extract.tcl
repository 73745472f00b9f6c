# A level's final layout extracted by OpenROAD's own extractor, which the
# sign-off runs, with the updated kit's via resistances and extraction rules

source flow/kit.tcl
set rules $::env(RULES)
foreach lef [concat [kit_lefs {fakeram_256x64 fakeram_256x128}] $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Via resistances of the kit's layer values, given there in kOhm
set channel [open $::env(LAYER_VALUES)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilo_ohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilo_ohms * 1000.0}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
