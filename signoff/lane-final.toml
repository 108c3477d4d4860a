include = "signoff/lane.limits.toml"
name = "lane-final"
design = "designs/lane-final.json"

[files]
synth = "build/final/lane/synth.v"
def = "build/final/lane/final.def"
gds = "build/final/lane/final.gds"

# FROZEN FROM THE BASE LANE
# The final lane is laid out again from its RTL, so only its outline and pins
# are held to the base lane's routed database.

[frozen]
start = "build/lane/final.def"
keep = ["pins", "pin_order", "outline"]

# OWN TARGETS
# About 21,000 placed cells in the final revision

[[goal]]
figure = "placed_cells"
min = 18900
max = 23100

# MODES

[[mode]]
name = "func"
sdc = ["constraints/lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane.shift.sdc"]

# PORT BUDGETS
# The base lane's budgets, which are the contract with the frozen top

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "upstream_symbol*"
modes = ["func"]
input_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["adc_*", "upstream_symbol*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.150]
output_ns = [0.0, 3.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
input_pct = [0, 75]
output_pct = [0, 75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MACROS

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
model = ["tb/fakeregfile_32x46.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# POWER
# The bench's runs are named after their plusargs, with the case folder as the
# command passes it.

[power]
workload = "test=echo_workload,revision=final,cases=cases"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_write_data[31]", "reg_write_data[30]", "reg_write_data[29]", "reg_write_data[28]", "reg_write_data[27]", "reg_write_data[26]", "reg_write_data[25]", "reg_write_data[24]"]
reason = "no lane register uses write data bits 31:24"
