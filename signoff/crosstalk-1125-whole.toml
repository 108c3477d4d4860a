include = ["signoff/crosstalk-1125.limits.toml", "signoff/crosstalk-1125.common.toml"]
name = "crosstalk-1125-whole"

# WHOLE RUN
# The same level and workload with power counted over the whole run, for
# the logic power over the whole run (--only power, make 1125-power-whole).
