# Top layout settings, by stage

# every stage
set DESIGN_NAME snoop_filter
set NUM_CORES 4
set ADDITIONAL_LEFS {}
set BLOCKS {sf_slice}
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set DONT_USE_CELLS {DFFHQNx* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

# floorplan
set CORE_WIDTH 165
set REGISTER_BAND 15
set HUB_BAND 70
set SLICE_CHANNEL 10
set SLICES_NORTH 4
set PLACE_SITE asap7sc7p5t
set MACRO_ROWS_HALO_X 1.0
set MACRO_ROWS_HALO_Y 0.54
set HOME_PINS {req* rsp* clk rst_n}
set BINV_PINS {binv_*}
set REGISTER_PINS {reg_* cfg_clk cfg_rst_n scan_en}
set IO_PLACER_H {M4 M6}
set IO_PLACER_V {M5 M7}
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TAPCELL_DISTANCE 25

# power grid
set PDN_STRAP_LAYER M5
set PDN_STRAP_WIDTH 0.12
set PDN_STRAP_SPACING 0.072
set PDN_STRAP_PITCH 5.4
set PDN_MESH_WIDTH 1.6
set PDN_MESH_PITCH 20.0
set PDN_STACK_CUT_PITCH {0.078 0.078}
set PDN_STACK_ROWS 6

# scan
set SCAN_CHAINS_PARAMETER TOP_SCAN_CHAINS
set SCAN_MAX_CHAIN_LENGTH 450
set SCAN_ENABLE_PORT scan_en
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set ASYNC_PORTS {rst_n cfg_rst_n}
set SCAN_CLOCK_CHAINS {cfg_clk 0}

# spare cells
# Groups of the ECO's usual functions, LVT, each with its own ties. A whole
# group must stand within the limit of every cell of the function. The top's
# groups leave out the slice's second inverter and buffer, since its narrow
# strips beside the slices need groups every 55 um or so on both sides.
set SPARE_GROUP_CELLS {
  TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L INVx1_ASAP7_75t_L
  BUFx2_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp67_ASAP7_75t_L
  AOI21xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L XOR2xp5_ASAP7_75t_L AO22x1_ASAP7_75t_L
  HB1xp67_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set SPARE_COVER_LIMIT 30
set SPARE_CLOCK_PORT clk
set REVISION_TIES u_regs.g_revision*.u_bit.g_tie.u_tie

# global placement
set PLACE_DENSITY 0.62

# repair and detailed placement
set SETUP_SLACK_MARGIN 0

# clock tree
# The tree from clk at the hub is balanced against each slice's own insertion
# delay, which the slice views carry.
set CLOCK_ROUTING_LAYERS M4-M7
set CLOCK_WIRE_LAYER M7
set CTS_MAX_SLEW 45
set CTS_MAX_SKEW 40
# A shared delay at the root of the hub's side (flow/hub_clock.tcl) is left
# out. With ten BUFx2 stages the mean clk arrival at the clock tree stage
# rose from 617 to 772 ps at SS, hold endpoints under the margin from 1,674
# to 2,600 and the stage's hold buffers from 2,552 to 3,324, because the
# hub's own registers, spread along the strip and behind its clock gates,
# already arrive as late as the slices ask (398 to 632 ps at SS with the
# tree left unbalanced).
set CLOCK_HUB_DELAY_STAGES 0
set CLOCK_HUB_DELAY_CELL BUFx2_ASAP7_75t_L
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
