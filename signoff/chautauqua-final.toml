include = "signoff/chautauqua.limits.toml"
name = "chautauqua-final"
design = "designs/chautauqua-final.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/chautauqua/synth.v"
def = "build/final/chautauqua/final.def"
gds = "build/final/chautauqua/final.gds"

# FROZEN FROM THE BASE TOP
# The top's own placed and routed logic, its pins and its outline stay as
# signed off in the base revision; only the lane behind the four lane
# instances is new.

[frozen]
start = "build/chautauqua/final.def"
keep = ["netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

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
lef = "build/final/lane/views/lane.lef"
gds = "build/final/lane/final.gds"
lib = { slow = "build/final/lane/views/lane_slow.lib", typical = "build/final/lane/views/lane_typical.lib", fast = "build/final/lane/views/lane_fast.lib" }
report = "build/signoff/lane-final/report.json"

[[macro]]
name = "crosstalk"
report = "build/signoff/crosstalk/report.json"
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
workload = "test=echo_workload,revision=final,cases=cases"


# STRUCTURE

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored as the specification states"

# FURTHER RUNS
# The bench takes twelve runs; the final revision's other six cases run here,
# for coverage and mutants.

[[extra_bench]]
top = "chautauqua_tb"
files = ["build/final/tree/rtl/crosstalk/*.sv", "build/final/tree/rtl/top/*.sv", "build/final/tree/tb/chautauqua_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +revision=final +cases=build/final/tree/tests/cases",
  "+test=freeze +revision=final +cases=build/final/tree/tests/cases",
  "+test=upstream_mode +revision=final +cases=build/final/tree/tests/cases",
  "+test=core_reset +revision=final +cases=build/final/tree/tests/cases",
  "+test=cfg_reset +revision=final +cases=build/final/tree/tests/cases",
  "+test=wrapped_decisions +revision=final +cases=build/final/tree/tests/cases",
]
