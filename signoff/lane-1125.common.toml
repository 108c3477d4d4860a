# Shared by lane-1125.toml (the sign-off run, in the workload's traffic
# window) and lane-1125-whole.toml (the whole workload run).
design = "designs/lane-1125.json"

[files]
synth = "build/1125/lane/synth.v"
def = "build/1125/lane/final.def"
gds = "build/1125/lane/final.gds"

# FROZEN FROM RELEASE 1.0
# The grade's lane is laid out again from the final revision's RTL at the
# faster clock, in the released lane's outline with the same pins.

[frozen]
start = "build/lane/final.def"
keep = ["pins", "pin_order", "outline"]

# OWN TARGETS
# About 21,000 placed cells, as in the final revision

[[goal]]
figure = "placed_cells"
min = 18900
max = 23100

# MODES

[[mode]]
name = "func"
sdc = ["constraints/1125/lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1125/lane.shift.sdc"]

# PORT BUDGETS
# An ADC or upstream port gets the top's outside delay plus the top wire
# measured on the worst lane of release 1.0 plus 20%: ADC 380 + 1.2 x 157 ps,
# upstream 420 + 1.2 x 230 ps. A port that faces another partition or the top
# logic gets 75% of the period outside the lane.

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.5684]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "upstream_symbol*"
modes = ["func"]
input_ns = [0.0, 0.696]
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
# The window is set by the configuration that includes this file.
workload = "test=echo_workload,revision=final,cases=cases"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_write_data[31]", "reg_write_data[30]", "reg_write_data[29]", "reg_write_data[28]", "reg_write_data[27]", "reg_write_data[26]", "reg_write_data[25]", "reg_write_data[24]"]
reason = "no lane register uses write data bits 31:24"
