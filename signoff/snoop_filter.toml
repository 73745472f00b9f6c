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

# CTRL holds the only writable fields, in bits 3:0, and the counters take any
# write as a clear (interface specification, Registers).
[[allow]]
what = "unread_input"
names = ["reg_wdata[*]"]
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
