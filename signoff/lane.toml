include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane.shift.sdc"]

# PORT BUDGETS
# A port fed from a top pin gets the top's budget and the top wiring (300 ps for ADC,
# 150 ps for upstream symbols). A port that faces another partition or the top logic
# gets 75% of the period outside the lane.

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

[power]
workload = "test=workload"

# OWN CHECKS

[[fault]]
name = "sram_turned"
build = '''sed -i -E "/ fakeregfile_32x46 /s/\) (N|FS) ;/) E ;/" build/lane/placed.def'''
command = "python3 scripts/check_floorplan.py lane --only macros/orientation"
says = "FAIL  macros/orientation"
needs = ["build/lane/placed.def"]

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["upstream_symbol", "reg_write_data[31]", "reg_write_data[30]", "reg_write_data[29]", "reg_write_data[28]", "reg_write_data[27]", "reg_write_data[26]", "reg_write_data[25]", "reg_write_data[24]"]
reason = "the upstream symbols are read only by the final revision's echo canceller, and no lane register uses write data bits 31:24"
