# Slice timing at the functional clock

create_clock -name clk -period 1111 [get_ports clk]

source constraints/sf_slice_margins.sdc
source constraints/sf_slice_boundary.sdc

# Slice links
# Each link runs from a hub register over up to 600 um of M7 with repeaters to
# a slice register, with no logic on the way, so the cycle of 1111 ps less
# 35 ps of uncertainty is divided as follows (slow corner, 5% derate):
#   hub register clock to output                      85 ps
#   600 um of M7 in six repeated stages of 50 ps     315 ps
#   hub side, estimate 400 ps, budget                800 ps
#   slice side, pin to register and setup, 75 ps     276 ps
# The hub side gets twice its estimate, as its repeaters stand in 10 um
# channels and a link can cross three slices. The least input delay is the
# hub register's clock to output at the fast corner.
source /opt/signoff/sdc.tcl
set hub [at_mean_arrival clk]
set link_inputs [all_inputs -no_clocks]
set_input_delay {*}$hub -max 800 $link_inputs
set_input_delay {*}$hub -min 25 $link_inputs
set_output_delay {*}$hub -max 800 [all_outputs]
set_output_delay {*}$hub -min 0 [all_outputs]
