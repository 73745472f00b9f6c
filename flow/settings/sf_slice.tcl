# Slice layout settings, by stage

# every stage
set DESIGN_NAME sf_slice
set NUM_CORES 4
set ADDITIONAL_LEFS {fakeram_256x64 fakeram_256x128}
set BLOCKS {}
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5
set DONT_USE_CELLS {DFFHQNx* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

# floorplan
set CORE_UTILIZATION 53
# The outline is the slot of release 1.1, sized at 53% for its netlist.
# Without the xp33 drives the netlist is a little larger and fills it to
# about 53.1%, within the floorplan check's half a point.
set SLOT_WIDTH 144.558
set CORE_HEIGHT_MACROS 3
set CORE_TOP_BAND 2.0
set MACRO_STACK_GAP 0.192
set PLACE_SITE asap7sc7p5t
set TAG_MACROS {*tag*}
set VECTOR_MACROS {*vec*}
set POOL_MACROS {*pool*}
set MACRO_PIN_CHANNEL 5.0
set MACRO_ROWS_HALO_X 1.0
set MACRO_ROWS_HALO_Y 0.54
set PIN_EDGES {bottom}
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_LENGTH 0.6
set PIN_MIN_TRACKS 4
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TAPCELL_DISTANCE 25

# power grid
set PDN_PIN_LAYER M5
set PDN_STRAP_WIDTH 0.12
set PDN_STRAP_SPACING 0.072
set PDN_STRAP_PITCH 2.976

# scan
set SCAN_CHAINS_PARAMETER SLICE_SCAN_CHAINS
set SCAN_MAX_CHAIN_LENGTH 450
set SCAN_ENABLE_PORT scan_en
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set ASYNC_PORTS {}
set SCAN_CLOCK_CHAINS {}

# spare cells
# Groups of the ECO's usual functions, LVT, each with its own ties. A whole
# group must stand within the limit of every cell of the function.
set SPARE_GROUP_CELLS {
  TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L
  BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp67_ASAP7_75t_L
  AOI21xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L XOR2xp5_ASAP7_75t_L AO22x1_ASAP7_75t_L
  HB1xp67_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set SPARE_COVER_LIMIT 30
set SPARE_CLOCK_PORT clk

# global placement
set PLACE_DENSITY 0.62

# repair and detailed placement
set SETUP_SLACK_MARGIN 0

# clock tree
# The clock pin slew limit is 60 ps at the typical corner, so the tree aims
# lower at the slow one. Port registers must stay within 5% of the period of
# the mean arrival.
set CLOCK_ROUTING_LAYERS M4-M5
set CLOCK_WIRE_LAYER M5
set CTS_MAX_SLEW 45
set CTS_MAX_SKEW 40
set HOLD_SLACK_MARGIN 10
set PORT_BUFFER_CELL BUFx2_ASAP7_75t_L

# post-route repair, on the sign-off's parasitics: the release's +10 ps of
# setup and +5 ps of hold, with an allowance for what routing the changed
# nets takes back. In release 1.1, routing the nets of every swapped cell
# again cost the endpoints within 20 ps of the worst up to 10.4 ps of setup
# and 2.4 ps of hold, and the flow's final timing may lie 3 ps from the
# sign-off's.
set POST_ROUTE_SETUP_MARGIN 23
set POST_ROUTE_HOLD_MARGIN 7
set POST_ROUTE_ROUNDS 2

# global route
set ROUTING_ADJUSTMENT 0.25

# fill
set FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
