# Shared by crosstalk-1125.toml (the sign-off run, in the workload's traffic
# window) and crosstalk-1125-whole.toml (the whole workload run).
design = "designs/crosstalk-1125.json"

[files]
synth = "build/1125/crosstalk/synth.v"
def = "build/1125/crosstalk/final.def"
gds = "build/1125/crosstalk/final.gds"

# FROZEN FROM RELEASE 1.0
# The grade's crosstalk partition is laid out again at the faster clock, in
# the released partition's outline with the same pins.

[frozen]
start = "build/crosstalk/final.def"
keep = ["pins", "pin_order", "outline"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/1125/crosstalk.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1125/crosstalk.shift.sdc"]

# PORT BUDGETS
# Scan ports are fed from top pins and get the top's budget and 150 ps of top wiring.
# Every other port faces a lane or the top logic and gets 75% of the period outside.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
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

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# POWER
# The final revision's workload, with the case folder as the command passes it

[power]
# The window is set by the configuration that includes this file.
workload = "test=echo_workload,revision=final,cases=cases"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_write_data[31]", "reg_write_data[30]", "reg_write_data[29]", "reg_write_data[28]", "reg_write_data[27]", "reg_write_data[26]", "reg_write_data[25]", "reg_write_data[24]", "reg_write_data[23]", "reg_write_data[22]", "reg_write_data[21]", "reg_write_data[20]"]
reason = "no crosstalk register is wider than 20 bits, so write data bits 31:20 are unread"
