# Shared by chautauqua-1125.toml (the sign-off run, in the workload's traffic
# window) and chautauqua-1125-whole.toml (the whole workload run).
design = "designs/chautauqua-1125.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/1125/chautauqua/synth.v"
def = "build/1125/chautauqua/final.def"
gds = "build/1125/chautauqua/final.gds"

# FROZEN FROM RELEASE 1.0
# The grade's top is synthesized, placed and routed again at the faster
# clocks on the grade's partitions, in the released outline with the same pins.

[frozen]
start = "build/chautauqua/final.def"
keep = ["pins", "pin_order", "outline"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/1125/chautauqua.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1125/chautauqua.shift.sdc"]

# MACROS

[[macro]]
name = "lane"
lef = "build/1125/lane/views/lane.lef"
gds = "build/1125/lane/final.gds"
lib = { slow = "build/1125/lane/views/lane_slow.lib", typical = "build/1125/lane/views/lane_typical.lib", fast = "build/1125/lane/views/lane_fast.lib" }
report = "$lane_report"

[[macro]]
name = "crosstalk"
report = "$crosstalk_report"
lef = "build/1125/crosstalk/views/crosstalk.lef"
gds = "build/1125/crosstalk/final.gds"
lib = { slow = "build/1125/crosstalk/views/crosstalk_slow.lib", typical = "build/1125/crosstalk/views/crosstalk_typical.lib", fast = "build/1125/crosstalk/views/crosstalk_fast.lib" }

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
# The window is set by the configuration that includes this file.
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
files = ["build/1125/tree/rtl/crosstalk/*.sv", "build/1125/tree/rtl/top/*.sv", "build/1125/tree/tb/chautauqua_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +revision=final +cases=build/1125/tree/tests/cases",
  "+test=freeze +revision=final +cases=build/1125/tree/tests/cases",
  "+test=upstream_mode +revision=final +cases=build/1125/tree/tests/cases",
  "+test=core_reset +revision=final +cases=build/1125/tree/tests/cases",
  "+test=cfg_reset +revision=final +cases=build/1125/tree/tests/cases",
  "+test=wrapped_decisions +revision=final +cases=build/1125/tree/tests/cases",
]
