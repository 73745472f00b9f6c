# Crossings between clk and cfg_clk, and the reset pins
# The mode sets reset_delay, the input delay of both reset pins, and the
# output delays of the pins that they close: gated_delay, the largest of the
# ready and valid pins, and ack_delay, that of the acknowledge.
set period [get_property [get_clocks clk] period]

# Register port
# The request and the acknowledge each cross through a two-flop synchronizer.
# The address, write data and read data are held still while they cross and
# are taken only once the synchronized request or acknowledge has come, two
# edges later at least. Every path into the other clock is bounded to one clk
# period, so that the held words have settled by then.
set_max_delay $period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Reset synchronizers
# Both reset pins are asserted at any time and released through two flops of
# each clock that they reset, one clk period from the pin at most.
set reset_pins [get_ports {rst_n cfg_rst_n}]
set first_stages [get_cells {u_reset_sync.meta* u_cfg_reset_sync.meta* u_port_reset_sync.meta*}]
set_max_delay [expr {$reset_delay + $period}] -ignore_clock_latency -from $reset_pins -to $first_stages
set_false_path -hold -from $reset_pins -to $first_stages

# Reset port gates
# rst_n closes every ready and valid pin, and cfg_rst_n the acknowledge, at
# once and with no clock, so that no handshake completes while the logic
# behind the port is in reset. The path from pin to pin is bounded to one clk
# period beside the delays outside both pins.
set gated [get_ports {req*_ready rsp*_valid binv_valid}]
set_max_delay [expr {$reset_delay + $period + $gated_delay}] -ignore_clock_latency \
  -from [get_ports rst_n] -to $gated
set_false_path -hold -from [get_ports rst_n] -to $gated
set_max_delay [expr {$reset_delay + $period + $ack_delay}] -ignore_clock_latency \
  -from [get_ports cfg_rst_n] -to [get_ports reg_ack]
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_ports reg_ack]
