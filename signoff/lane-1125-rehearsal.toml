include = "signoff/lane-1125.limits.toml"
name = "lane-1125-rehearsal"
design = "designs/lane-1125-rehearsal.json"

# METAL-ONLY CHANGE
# The lane of release 1.3 with STATUS bit 4 (eco/rehearsal.patch) made on its
# spare cells by make metal METAL_CHANGE=rehearsal. The netlist is the
# resynthesized changed RTL, against which the routed change is proved.

[files]
synth = "build/metal/rehearsal/lane/synth.v"
def = "build/metal/rehearsal/lane/final.def"
gds = "build/metal/rehearsal/lane/final.gds"

[frozen]
start = "build/1125/lane/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell of release 1.3's lane where it stands, fill included, and its outline and pins"

# OWN TARGETS
# About 21,000 placed cells, as in the final revision

[[goal]]
figure = "placed_cells"
min = 18900
max = 23100

# BENCH
# The run frozen_status checks the changed function in every lane. It takes
# the place of marker_loss among the lane's twelve runs.

# MODES

[[mode]]
name = "func"
sdc = ["constraints/1125/lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1125/lane.shift.sdc"]

# PORT BUDGETS
# Those of lane-1125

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

[power]
workload = "test=echo_workload,revision=final,cases=cases"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_write_data[31]", "reg_write_data[30]", "reg_write_data[29]", "reg_write_data[28]", "reg_write_data[27]", "reg_write_data[26]", "reg_write_data[25]", "reg_write_data[24]"]
reason = "no lane register uses write data bits 31:24"
