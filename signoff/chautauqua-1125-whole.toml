include = ["signoff/chautauqua-1125.limits.toml", "signoff/chautauqua-1125.common.toml"]
name = "chautauqua-1125-whole"

# Each partition counts by its own whole-run report.
[vars]
lane_report = "build/power-whole/lane-1125-whole/report.json"
crosstalk_report = "build/power-whole/crosstalk-1125-whole/report.json"

# WHOLE RUN
# The same level and workload with power counted over the whole run, for
# the logic power over the whole run (--only power, make 1125-power-whole).
