# Top, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Shift holds the scan enable on.
set_case_analysis 1 [get_ports scan_en]

source constraints/snoop_filter_margins.sdc
source constraints/snoop_filter_boundary.sdc
source constraints/snoop_filter_ports.sdc
source /opt/signoff/sdc.tcl

# Every port, on the clock of its side
set outside [at_mean_arrival clk]
foreach ports [list $home_inputs $scan_inputs [get_ports rst_n] $binv_inputs] {
  set_input_delay {*}$outside -max 4000 $ports
  set_input_delay {*}$outside -min 0 $ports
}
foreach ports [list $home_outputs $scan_outputs $binv_outputs] {
  set_output_delay {*}$outside -max 4000 $ports
  set_output_delay {*}$outside -min 0 $ports
}
set outside [at_mean_arrival cfg_clk]
foreach ports [list $register_inputs $register_scan_input [get_ports cfg_rst_n]] {
  set_input_delay {*}$outside -max 4000 $ports
  set_input_delay {*}$outside -min 0 $ports
}
foreach ports [list $register_outputs $register_scan_output] {
  set_output_delay {*}$outside -max 4000 $ports
  set_output_delay {*}$outside -min 0 $ports
}

set reset_delay 4000
set gated_delay 4000
set ack_delay 4000
source constraints/snoop_filter_crossings.sdc
