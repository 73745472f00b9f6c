include = "signoff/snoop_filter.limits.toml"
design = "designs/snoop_filter.json"

[files]
synth = "build/snoop_filter/synth/netlist.v"
def = "build/snoop_filter/final.def"
gds = "build/snoop_filter/final.gds"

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
lef = "build/sf_slice/abstract/sf_slice.lef"
gds = "build/sf_slice/final.gds"
lib = { slow = "build/sf_slice/abstract/sf_slice_SS.lib", typical = "build/sf_slice/abstract/sf_slice_TT.lib", fast = "build/sf_slice/abstract/sf_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout"
