# Global placement

source flow/setup.tcl
read_db $build/spares.odb
read_constraints
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

global_placement -timing_driven -density $PLACE_DENSITY

# Plan of the spares, with the revision ties where the level has them
file copy -force $build/spares/groups.csv $build/spares.csv
if {[info exists REVISION_TIES]} {
  source flow/revision_ties.tcl
  revision_ties $REVISION_TIES $build/spares.csv
}

write_db $build/global_place.odb
