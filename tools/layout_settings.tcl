# Settings of the router's own, read by every layout stage after the wire values

# Estimates follow the kit's extraction rules, so that long top-level wires
# count with the resistance of the upper layers that carry them.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
