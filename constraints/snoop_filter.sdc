# Top timing at the functional clocks

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

source constraints/snoop_filter_margins.sdc
source constraints/snoop_filter_boundary.sdc
source constraints/snoop_filter_ports.sdc
source /opt/signoff/sdc.tcl

# Home-agent ports, scan and rst_n
set outside [at_mean_arrival clk]
foreach {ports max} [list $home_inputs 530 $scan_inputs 530 [get_ports rst_n] 530 $binv_inputs 590] {
  set_input_delay {*}$outside -max $max $ports
  set_input_delay {*}$outside -min 0 $ports
}
foreach {ports max} [list $home_outputs 530 $scan_outputs 530 $binv_outputs 590] {
  set_output_delay {*}$outside -max $max $ports
  set_output_delay {*}$outside -min 0 $ports
}

# Register port, its scan chain and cfg_rst_n
set outside [at_mean_arrival cfg_clk]
foreach {ports max} [list $register_inputs 4000 $register_scan_input 530 [get_ports cfg_rst_n] 530] {
  set_input_delay {*}$outside -max $max $ports
  set_input_delay {*}$outside -min 0 $ports
}
foreach {ports max} [list $register_outputs 4000 $register_scan_output 530] {
  set_output_delay {*}$outside -max $max $ports
  set_output_delay {*}$outside -min 0 $ports
}

set reset_delay 530
set gated_delay 590
set ack_delay 4000
source constraints/snoop_filter_crossings.sdc
