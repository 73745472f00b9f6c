# Settings of the router's own for the kit-update ECO

# Estimates follow the updated extraction rules, with the new M1 to M4
# capacitance.
set_extraction_rules_file $::env(KIT_UPDATE)/rcx_patterns.rules

# Setup repair changes only the cells of failing paths, because every other
# change counts against the ECO's limit on changed instances.
set ECO_REPAIR_OPTIONS {-few_cells}

# Hold repair pads only the ends that miss its margin, since by default it
# also pads ends that meet hold narrowly, each one a changed instance.
set ECO_HOLD_OPTIONS {-hold_missed_only}

# Inputs of a gate that one signal drives are timed one at a time, as the
# sign-off's timer does (layout_settings.tcl says why).
set_joint_inputs 0
