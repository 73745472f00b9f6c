# Slice, functional mode

# Scan is off in functional use.
set_case_analysis 0 [get_ports scan_en]

source constraints/sf_slice.sdc
