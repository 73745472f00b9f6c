# Metal-only ECO of release 2.1 on the routed base of the 900 MHz grade,
# judged against the grade's locked limits. The design is the patched copy
# that make eco-sources writes (the patches in eco/ applied to the RTL, the
# testbench and the reference model); synth is that RTL synthesized again.
include = "signoff/sf_slice_900.limits.toml"
design = "build/eco/designs/sf_slice.json"

[files]
synth = "build/sf_slice_900_eco/synth/netlist.v"
def = "build/sf_slice_900_eco/final.def"
gds = "build/sf_slice_900_eco/final.gds"

[frozen]
start = "build/sf_slice_900/final.def"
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
sdc = ["constraints/sf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout"

# Slice port budgets, derived from the links in the specification, section Floorplan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
