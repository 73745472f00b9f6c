# Global placement

source flow/setup.tcl
read_db $build/scan.odb
read_constraints
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

global_placement -timing_driven -density $PLACE_DENSITY

write_db $build/global_place.odb
