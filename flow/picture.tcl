# Layout picture of a placed level
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl

source flow/kit.tcl
foreach lef [kit_lefs $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach block $BLOCKS {
  read_lef [block_lef $block]
}
read_def $::env(DEF)

# Cells and arrays over the grid's rails and straps
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(PICTURE)
