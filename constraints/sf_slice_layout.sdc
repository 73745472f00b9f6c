# Slice timing for the layout, at the functional clock with scan free so
# that the shift paths get hold repair

source constraints/sf_slice.sdc

# The scan enable switches only between shift and capture, with the clocks at
# the shift rate. Its paths are held to the shift mode's 10 ns less its 4 ns
# input budget, not to the functional clock.
set_max_delay 6000 -from [get_ports scan_en]

# Shift mode times the inputs from the clock's mean arrival, the functional
# mode from 25 ps after it, so hold at the inputs is repaired to the shift
# mode's delay, less 10 ps. A session of the flow times SS and FF together,
# and its port-budget reference register is then not the one that a session
# of FF alone takes, as the sign-off does. On the slice with spare cells the
# flow read 8.4 ps of hold where the sign-off read 3.6 ps in shift at FF
# (scan_in[7] to u_free_map.free_blocks[203]).
set_input_delay {*}$hub -min -10 $link_inputs
