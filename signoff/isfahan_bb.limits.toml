# top level: limits from the isfahan-bb requirements
kind = "block"
kit = "asap7"
# twice the top's own estimate of 13,000 cells
cells = 26000

[limits]
# 3% per rail for the chip, shared 2% here and 1% in each partition
ir_drop_pct = 2.0

# clk_core is 1.023 GHz; setup uncertainty is 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9775
uncertainty_ns = [0.008, 0.02933]

# clk_adc is 51.15 MHz
[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 19.55
uncertainty_ns = [0.008, 0.5865]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# sample ports from the RF front-ends
[[timing.port]]
name = "sample*"
modes = ["func"]
input_ns = [0.0, 9.0]

# host link to the navigation processor
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.49]

# each lane serves 16 channels at one sample a cycle
[[goal]]
figure = "channels_per_lane"
value = "bench_sustained_channels / (4 * bench_lanes)"
min = 16

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# analysis power per macro: 2 mW for 64x256 and 256x128, 1 mW for the others
[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.0 }

# die outline, frozen with the RTL: two rows of partitions with the spine,
# the south strip and the north margin at 2:1, 512.78 x 256.40 um
[[goal]]
figure = "die_area_um2"
min = 128850
max = 134100
