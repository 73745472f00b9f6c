# Top timing for the layout, at the functional clocks with scan free so that
# the shift paths get hold repair

source constraints/snoop_filter.sdc

# The scan enable switches only between shift and capture, with the clocks at
# the shift rate. Its paths are held to the shift mode's 10 ns less its 4 ns
# input budget, not to the functional clock.
set_max_delay 6000 -from [get_ports scan_en]

# A session of the flow times SS and FF together, and the port budgets'
# reference register is then the one nearest the mean arrival at both
# corners. On the first 900 MHz top it arrived 5.7 ps after the register that
# a session of FF alone takes, as the sign-off does, so input hold read
# 5.7 ps better in the flow (scan_in[46] to slice 0, +8.5 against +2.8 ps).
# The least input delay of the clk ports is lowered by 10 ps here, so that
# hold repair covers that difference in any layout.
set_input_delay {*}[at_mean_arrival clk] -min -10 [concat $home_inputs $scan_inputs [get_ports rst_n] $binv_inputs]
