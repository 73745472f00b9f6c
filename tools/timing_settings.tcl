# Settings of the router's own for the final timing

# Inputs of a gate that one signal drives are timed one at a time, as the
# sign-off's timer does. Timed as switching together, some complex gates
# (OAI322, AOI322) came out up to 28 ps faster on hold paths of the top.
set_joint_inputs 0
