# Metal-only ECO of release 2.1 on the routed base of the 900 MHz grade,
# judged against the grade's locked limits. The design is the patched copy
# that make eco-sources writes (the patches in eco/ applied to the RTL, the
# testbench and the reference model); synth is that RTL synthesized again.
include = "signoff/snoop_filter_900.limits.toml"
design = "build/eco/designs/snoop_filter.json"

[files]
synth = "build/snoop_filter_900_eco/synth/netlist.v"
def = "build/snoop_filter_900_eco/final.def"
gds = "build/snoop_filter_900_eco/final.gds"

[frozen]
start = "build/snoop_filter_900/final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only ECO: spare cells and revision ties are reconnected and only the changed nets are routed again, so every cell, fill included, stays in its place, and the ports, pins, outline and clock tree stay as in the base"

# Updated kit: cells without the banned drives, in every flavor, and the new
# M1 to M4 capacitance in the extraction rules. No view of a banned cell is
# read.
[platform]
lef = [
  "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit_update/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit_update/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/kit_update/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
lib = ["build/kit_update/lib/asap7sc7p5t_*_LVT_SS_nldm_2*.lib", "build/kit_update/lib/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit_update/lib/asap7sc7p5t_*_LVT_TT_nldm_2*.lib", "build/kit_update/lib/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit_update/lib/asap7sc7p5t_*_LVT_FF_nldm_2*.lib", "build/kit_update/lib/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "sf_slice"
lef = "build/sf_slice_900_eco/abstract/sf_slice.lef"
gds = "build/sf_slice_900_eco/final.gds"
lib = { slow = "build/sf_slice_900_eco/abstract/sf_slice_SS.lib", typical = "build/sf_slice_900_eco/abstract/sf_slice_TT.lib", fast = "build/sf_slice_900_eco/abstract/sf_slice_FF.lib" }
report = "build/signoff/sf_slice_900_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout"

# CTRL holds the only writable fields, in bits 3:0, and the counters take any
# write as a clear (interface specification, Registers).
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]",
  "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
  "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
  "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
  "reg_wdata[30]", "reg_wdata[31]"
]
reason = "bits 31:4 of a register write hold no field and are not read"

# Crossings of the register port and the resets (interface specification,
# Register port and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q", "u_reg_port.ack_q"]
reason = "four-phase request and acknowledge of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_hold_q", "u_reg_port.addr_hold_q", "u_reg_port.wdata_hold_q"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "captured on cfg_clk while no request is up and still while it is; taken on clk only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_q", "u_reg_port.error_q"]
to = ["u_reg_port.reg_rdata", "u_reg_port.reg_error"]
reason = "still while the acknowledge is up; taken on cfg_clk on the rise of the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta"]
modes = ["func"]
reason = "rst_n asserts at once and is released through the reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta", "u_port_reset_sync.meta"]
modes = ["func"]
reason = "cfg_rst_n asserts at once and is released through a reset synchronizer of cfg_clk and one of clk, the latter for the clk side of the register port"
