include = ["signoff/chautauqua-1125.limits.toml", "signoff/chautauqua-1125.common.toml"]
name = "chautauqua-1125"

# Each partition counts by the report of its own run in the same window.
[vars]
lane_report = "build/signoff/lane-1125/report.json"
crosstalk_report = "build/signoff/crosstalk-1125/report.json"

# TRAFFIC WINDOW
# Power and drop are measured while every lane's ADC valid is high: stimulus
# lines 64 to 3579 of echo_workload, 3,516 cycles, with the times read from
# the bench run (make 1125-traffic-span). make 1125-traffic-window checks the
# valid duty inside it on this level's sign-off activity.
[power]
from_ns = 3930.732
to_ns = 7052.94
