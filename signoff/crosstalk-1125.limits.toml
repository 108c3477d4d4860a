# Crosstalk partition, speed grade 1,125 MHz: the specification's limits for the faster grade.
kind = "block"
kit = "asap7"
cells = 40000                  # twice the 20,000-cell estimate

[limits]
ir_drop_pct = 2.0              # the partition's share of the 3% per rail; the top keeps 1%

[routing]
top_layer = "M6"
top_supply_layer = "M6"


[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889            # 1.125 GHz
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.028]

# OUTLINE
# The released partition's: 151.20 x 72.36 um.

[[goal]]
figure = "die_area_um2"
min = 10940.8
max = 10940.9
