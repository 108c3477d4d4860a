# Lane partition, speed grade 1,125 MHz: the specification's limits for the faster grade of the final revision.
kind = "block"
kit = "asap7"
cells = 42000                  # twice the final lane's 21,000-cell estimate

[limits]
ir_drop_pct = 2.0              # the lane's share of the 3% per rail; the top keeps 1%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_32x46 = 2.12 }  # the deskew FIFO's SRAM: 2 mW scaled to 1.125 GHz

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
# The final revision's: 72.36 x 72.36 um.

[[goal]]
figure = "die_area_um2"
min = 5235.9
max = 5236.0
