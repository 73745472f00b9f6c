# Top, functional mode

# Scan is off in functional use.
set_case_analysis 0 [get_ports scan_en]

source constraints/snoop_filter.sdc
