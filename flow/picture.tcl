# Layout picture of a placed level
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $ADDITIONAL_LEFS {
  read_lef $platform/lef/$macro.lef
}
foreach block $BLOCKS {
  read_lef build/$block/abstract/$block.lef
}
read_def $::env(DEF)

# Cells and arrays over the grid's rails and straps
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(PICTURE)
