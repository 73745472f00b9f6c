# Slice, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]

# Shift holds the scan enable on.
set_case_analysis 1 [get_ports scan_en]

source constraints/sf_slice_margins.sdc
source constraints/sf_slice_boundary.sdc

# Every port
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]
set_input_delay {*}$tester -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
