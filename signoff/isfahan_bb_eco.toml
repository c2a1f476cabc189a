include = "signoff/isfahan_bb.limits.toml"
name = "isfahan_bb-$variant"
design = "build/eco/src/design.json"
# the top reads four partitions' layouts in its GDS, so every check gets
# three times the usual time
patience = 3

[vars]
variant = "eco"

# the top's own netlist and layout are the base ones, and its GDS holds the
# ECO partition
[files]
synth = "build/isfahan_bb/1_synth.v"
def = "build/isfahan_bb/11_final.def"
gds = "build/eco/isfahan_bb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isfahan_bb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isfahan_bb/shift.sdc"]

# port budgets beside the specification's
# every input, clocks included, is driven by a BUFx4 repeater and every
# output sees 5 fF. the tester takes a quarter of the period at the scan
# ports in both modes, and at the sample ports in shift, where the host link
# keeps its func budgets.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2444]
output_ns = [0.0, 0.2444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "sample*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.49]

# supply bumps
# one bump a rail every 50 um on the M9 straps, VDD and VSS straps 25 um
# apart; the VSS strap that crosses the PLL keep-out starts above it
[power]
sources.VDD = [
  ["M9", 37.0, 25.0], ["M9", 37.0, 75.0], ["M9", 37.0, 125.0], ["M9", 37.0, 175.0], ["M9", 37.0, 225.0],
  ["M9", 87.0, 25.0], ["M9", 87.0, 75.0], ["M9", 87.0, 125.0], ["M9", 87.0, 175.0], ["M9", 87.0, 225.0],
  ["M9", 137.0, 25.0], ["M9", 137.0, 75.0], ["M9", 137.0, 125.0], ["M9", 137.0, 175.0], ["M9", 137.0, 225.0],
  ["M9", 187.0, 25.0], ["M9", 187.0, 75.0], ["M9", 187.0, 125.0], ["M9", 187.0, 175.0], ["M9", 187.0, 225.0],
  ["M9", 237.0, 25.0], ["M9", 237.0, 75.0], ["M9", 237.0, 125.0], ["M9", 237.0, 175.0], ["M9", 237.0, 225.0],
  ["M9", 287.0, 25.0], ["M9", 287.0, 75.0], ["M9", 287.0, 125.0], ["M9", 287.0, 175.0], ["M9", 287.0, 225.0],
  ["M9", 337.0, 25.0], ["M9", 337.0, 75.0], ["M9", 337.0, 125.0], ["M9", 337.0, 175.0], ["M9", 337.0, 225.0],
  ["M9", 387.0, 25.0], ["M9", 387.0, 75.0], ["M9", 387.0, 125.0], ["M9", 387.0, 175.0], ["M9", 387.0, 225.0],
  ["M9", 437.0, 25.0], ["M9", 437.0, 75.0], ["M9", 437.0, 125.0], ["M9", 437.0, 175.0], ["M9", 437.0, 225.0],
  ["M9", 487.0, 25.0], ["M9", 487.0, 75.0], ["M9", 487.0, 125.0], ["M9", 487.0, 175.0], ["M9", 487.0, 225.0],
]
sources.VSS = [
  ["M9", 12.0, 25.0], ["M9", 12.0, 75.0], ["M9", 12.0, 125.0], ["M9", 12.0, 175.0], ["M9", 12.0, 225.0],
  ["M9", 62.0, 25.0], ["M9", 62.0, 75.0], ["M9", 62.0, 125.0], ["M9", 62.0, 175.0], ["M9", 62.0, 225.0],
  ["M9", 112.0, 25.0], ["M9", 112.0, 75.0], ["M9", 112.0, 125.0], ["M9", 112.0, 175.0], ["M9", 112.0, 225.0],
  ["M9", 162.0, 25.0], ["M9", 162.0, 75.0], ["M9", 162.0, 125.0], ["M9", 162.0, 175.0], ["M9", 162.0, 225.0],
  ["M9", 212.0, 25.0], ["M9", 212.0, 75.0], ["M9", 212.0, 125.0], ["M9", 212.0, 175.0], ["M9", 212.0, 225.0],
  ["M9", 262.0, 75.0], ["M9", 262.0, 125.0], ["M9", 262.0, 175.0], ["M9", 262.0, 225.0], ["M9", 312.0, 25.0],
  ["M9", 312.0, 75.0], ["M9", 312.0, 125.0], ["M9", 312.0, 175.0], ["M9", 312.0, 225.0], ["M9", 362.0, 25.0],
  ["M9", 362.0, 75.0], ["M9", 362.0, 125.0], ["M9", 362.0, 175.0], ["M9", 362.0, 225.0], ["M9", 412.0, 25.0],
  ["M9", 412.0, 75.0], ["M9", 412.0, 125.0], ["M9", 412.0, 175.0], ["M9", 412.0, 225.0], ["M9", 462.0, 25.0],
  ["M9", 462.0, 75.0], ["M9", 462.0, 125.0], ["M9", 462.0, 175.0], ["M9", 462.0, 225.0],
]

[[macro]]
name = "bb_band"
lef = "build/eco/bb_band/bb_band.lef"
gds = "build/eco/bb_band/final.gds"
lib = { slow = "build/eco/bb_band/bb_band_ss.lib", typical = "build/eco/bb_band/bb_band_tt.lib", fast = "build/eco/bb_band/bb_band_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL drives the top's own scan outputs low"

# clock-domain crossings, all at the sample FIFOs and the reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["fifo[*].u_fifo_read.read_gray", "fifo[*].u_fifo_write.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing a sample; two flops into clk_adc, three into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["fifo[*].u_fifo_write.drop_toggle"]
reason = "a toggle for each sample dropped at a full FIFO, at most one every 20 clk_core cycles, counted on the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_reset", "u_reset.adc_reset", "u_reset.core_ack_pipe[2]", "u_reset.adc_ack_pipe[3]"]
reason = "reset handshake: each domain's reset and the other's acknowledge, held until seen, so a level crosses"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_core_request.stage"]
reason = "asynchronous core reset, synchronized in clk_core before it resets anything"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_reset.u_adc_request.stage"]
reason = "asynchronous ADC reset, synchronized in clk_adc before it resets anything"

[[crossing]]
scheme = "qualified"
from = ["fifo[*].u_fifo_write.entry[*].word"]
to = ["fifo[*].u_fifo_read.sample_data"]
reason = "FIFO words, written only while the read side cannot select them; the read address follows from the synchronized write pointer"

# the die outline, frozen with the RTL (see the specification, RTL freeze)
[[goal]]
figure = "die_area_um2"
min = 131400
max = 131550

# Nothing of the top's own changes. Its layout is the base DEF itself, which
# sign-off will not compare with itself, so the base netlist is the start and
# the comparison covers the logical items.
[frozen]
start = "build/isfahan_bb/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

[[goal]]
figure = "cells_added"
max = 0
