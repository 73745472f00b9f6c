# Tools of the flow, and how make calls them

export FLOW_HOME ?= /opt/orfs/flow

# Synthesis of a level from its top, folder, constraints, black boxes and sources
SYNTHESIS = gatesyn tools/synth.tcl

# Layout stages are OpenROAD scripts run by the router's own program.
LAYOUT = laypnr -no_splash -exit

# Pictures are drawn by OpenROAD itself, off screen.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit

# Scan shift and reset simulations of a level's netlists, in the simulator
NETLIST_SIM = tools/netlist_sim.sh

# Equivalence of a layout netlist to the RTL, from the top, netlist, folder and sources
EQUIVALENCE = tools/equivalence.sh

# Settings of the router's own for every layout stage, for the ECO and for
# the final timing
export LAYOUT_TOOL_SETTINGS = tools/layout_settings.tcl
export ECO_TOOL_SETTINGS = tools/eco_settings.tcl
export TIMING_TOOL_SETTINGS = tools/timing_settings.tcl

# GDS streaming and merging in KLayout, without a window
STREAM = klayout -zz -r

# The commands above, which make setup finds on PATH before a build
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck openroad klayout
