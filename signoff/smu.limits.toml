# Sweetgrass-SMU sign-off limits, from the specification
kind = "block"
kit = "asap7"

# The first plan estimated about 50,000 placed cells and set the ceiling at twice that. Synthesis
# at SBOX_UNITS = 2 gives about 110,000, which is under the 1.5 bar on this setting.
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"

# SRAM power for IR analysis, each instance taken as active
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 3.0

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# East streams, on core_clk
[[timing.port]]
name = ["upd_*", "res_*", "fill_*", "drain_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# AXI4-Lite and interrupt, on cfg_clk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# Other ports in functional mode (scan pins)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port in scan shift at 200 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Sustained workload: cycles per node compression with two updates in flight
[[goal]]
figure = "bench_cycles_per_compression"
max = 140

# Walk step, node index to next node index
[[goal]]
figure = "bench_max_walk_step_cycles"
max = 4

# Partial round, lane 0 to lane 0
[[goal]]
figure = "bench_max_partial_round_cycles"
max = 11

# Outline fixed at RTL freeze: die 194.40 x 308.88 um around a 190.08 x 304.56 um core, sized for
# the starting utilization of 46%
[[goal]]
figure = "die_area_um2"
max = 60050
