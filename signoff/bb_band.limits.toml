# band partition: limits from the isfahan-bb requirements
kind = "block"
kit = "asap7"
# twice the partition's estimate of 24,000 cells
cells = 48000

[limits]
# 3% per rail for the chip, shared 1% here and 2% at the top
ir_drop_pct = 1.0

# clk_core is 1.023 GHz; setup uncertainty is 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9775
uncertainty_ns = [0.008, 0.02933]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# analysis power per macro: 2 mW for 64x256 and 256x128, 1 mW for the others
[power]
macro_mw = { fakeram7_64x256 = 2.0, fakeram7_128x64 = 1.0, fakeram7_256x32 = 1.0, fakeregfile_32x46 = 1.0 }

# die outline, frozen with the RTL: the synthesized cells and the four macros
# at 52% utilization and 1.5:1, 143.15 x 97.20 um
[[goal]]
figure = "die_area_um2"
min = 13640
max = 14200
