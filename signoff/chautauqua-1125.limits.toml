# Top level, speed grade 1,125 MHz: the specification's limits for the faster grade of the final revision.
kind = "block"
kit = "asap7"
cells = 18000                  # twice the top's own 9,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% per rail; each partition keeps 2%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889            # 1.125 GHz
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.77778            # 562.5 MHz, synchronous at half rate
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.028]

# PORTS, FUNCTIONAL MODE

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "upstream*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "decoder_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"                     # resets, scan and clocks
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# PORTS, SCAN SHIFT

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT

[[goal]]
figure = "bench_symbols_per_pair_per_cycle"   # FIGURE symbols_per_pair_per_cycle, sustained workload
min = 1.0

# OUTLINE
# The released L's bounding box, 334.80 x 160.92 um, with the
# north-east quarter (167.40 x 80.46 um) left to the upstream transmitter.

[[goal]]
figure = "die_area_um2"
min = 53875.9
max = 53876.1
