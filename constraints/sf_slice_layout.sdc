# Slice timing for the layout, at the functional clock with scan free so
# that the shift paths get hold repair

source constraints/sf_slice.sdc

# The scan enable switches only between shift and capture, with the clocks at
# the shift rate. Its paths are held to the shift mode's 10 ns less its 4 ns
# input budget, not to the functional clock.
set_max_delay 6000 -from [get_ports scan_en]

# Shift mode times the inputs from the clock's mean arrival, the functional
# mode from 25 ps after it, so hold at the inputs is repaired to the shift
# mode's delay.
set_input_delay {*}$hub -min 0 $link_inputs
