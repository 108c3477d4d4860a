# Lane partition: the specification's limits, base and final revisions alike.
kind = "block"
kit = "asap7"
cells = 42000                  # twice the final lane's 21,000-cell estimate

[limits]
ir_drop_pct = 2.0              # the lane's share of the 3% per rail; the top keeps 1%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_32x46 = 2.0 }   # the deskew FIFO's SRAM

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118            # 1.0625 GHz
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.028]

# OUTLINE
# Fixed at RTL freeze: 72.36 x 72.36 um, the final lane at 54% utilization.
# The final revision keeps it.

[[goal]]
figure = "die_area_um2"
min = 5235.9
max = 5236.0
