# Slice boundary

set_load 10 [all_outputs]

# Timing views are written without the driver, whose delay their arcs would
# count a second time at the top.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
