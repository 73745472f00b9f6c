# Top timing for the layout, at the functional clocks with scan free so that
# the shift paths get hold repair

source constraints/snoop_filter.sdc

# The scan enable switches only between shift and capture, with the clocks at
# the shift rate. Its paths are held to the shift mode's 10 ns less its 4 ns
# input budget, not to the functional clock.
set_max_delay 6000 -from [get_ports scan_en]
