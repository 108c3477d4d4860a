include = "signoff/chautauqua.limits.toml"
design = "designs/chautauqua.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/chautauqua/synth.v"
def = "build/chautauqua/final.def"
gds = "build/chautauqua/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/chautauqua.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chautauqua.shift.sdc"]

# MACROS

[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/lane_slow.lib", typical = "build/lane/views/lane_typical.lib", fast = "build/lane/views/lane_fast.lib" }

[[macro]]
name = "crosstalk"
lef = "build/crosstalk/views/crosstalk.lef"
gds = "build/crosstalk/final.gds"
lib = { slow = "build/crosstalk/views/crosstalk_slow.lib", typical = "build/crosstalk/views/crosstalk_typical.lib", fast = "build/crosstalk/views/crosstalk_fast.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# POWER

[power]
workload = "test=workload"


# STRUCTURE

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored as the specification states"
