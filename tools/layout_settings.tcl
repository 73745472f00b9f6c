# Settings of the router's own, read by every layout stage after the wire values

# Estimates follow the updated kit's extraction rules, so that long top-level
# wires count with the resistance of the upper layers that carry them.
set_extraction_rules_file $::kit_rules

# Inputs of a gate that one signal drives are timed one at a time, as the
# sign-off's timer does. Timed as switching together, some complex gates
# (OAI322, AOI322) came out up to 28 ps faster on hold paths of the top and
# up to 12 ps on setup paths, so repair padded hold that the sign-off does
# not see and trusted setup that it does not give.
set_joint_inputs 0

# Hold repair pads only the ends that miss its margin. By default it also
# pads ends that meet the margin narrowly, which at the top added hold
# buffers on D pins that the margin did not ask for; the post-route repair
# then mends what routing takes back, on the sign-off's parasitics.
set HOLD_REPAIR_OPTIONS {-hold_missed_only}
