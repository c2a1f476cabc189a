include = "signoff/isfahan_bb.limits.toml"
name = "isfahan_bb-$variant"
design = "design.json"
# the top reads four partitions' layouts in its GDS, so every check gets
# three times the usual time
patience = 3

[vars]
variant = "base"

[files]
synth = "build/isfahan_bb/1_synth.v"
def = "build/isfahan_bb/11_final.def"
gds = "build/isfahan_bb/final.gds"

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
# written by scripts/bump_sources.py. Each bump is a 16 um pad on its M9
# strap, given as 5 points along the strap from one edge of the pad to the other.
# no VDD bump at (243.392, 28.2), whose pad would cover the PLL keep-out
# no VSS bump at (269.392, 28.2), whose pad would cover the PLL keep-out
[power]
sources.VDD = [
  ["M9", 35.392, 20.2], ["M9", 35.392, 24.2], ["M9", 35.392, 28.2], ["M9", 35.392, 32.2], ["M9", 35.392, 36.2],
  ["M9", 35.392, 70.2], ["M9", 35.392, 74.2], ["M9", 35.392, 78.2], ["M9", 35.392, 82.2], ["M9", 35.392, 86.2],
  ["M9", 35.392, 120.2], ["M9", 35.392, 124.2], ["M9", 35.392, 128.2], ["M9", 35.392, 132.2], ["M9", 35.392, 136.2],
  ["M9", 35.392, 170.2], ["M9", 35.392, 174.2], ["M9", 35.392, 178.2], ["M9", 35.392, 182.2], ["M9", 35.392, 186.2],
  ["M9", 35.392, 220.2], ["M9", 35.392, 224.2], ["M9", 35.392, 228.2], ["M9", 35.392, 232.2], ["M9", 35.392, 236.2],
  ["M9", 87.392, 20.2], ["M9", 87.392, 24.2], ["M9", 87.392, 28.2], ["M9", 87.392, 32.2], ["M9", 87.392, 36.2],
  ["M9", 87.392, 70.2], ["M9", 87.392, 74.2], ["M9", 87.392, 78.2], ["M9", 87.392, 82.2], ["M9", 87.392, 86.2],
  ["M9", 87.392, 120.2], ["M9", 87.392, 124.2], ["M9", 87.392, 128.2], ["M9", 87.392, 132.2], ["M9", 87.392, 136.2],
  ["M9", 87.392, 170.2], ["M9", 87.392, 174.2], ["M9", 87.392, 178.2], ["M9", 87.392, 182.2], ["M9", 87.392, 186.2],
  ["M9", 87.392, 220.2], ["M9", 87.392, 224.2], ["M9", 87.392, 228.2], ["M9", 87.392, 232.2], ["M9", 87.392, 236.2],
  ["M9", 139.392, 20.2], ["M9", 139.392, 24.2], ["M9", 139.392, 28.2], ["M9", 139.392, 32.2], ["M9", 139.392, 36.2],
  ["M9", 139.392, 70.2], ["M9", 139.392, 74.2], ["M9", 139.392, 78.2], ["M9", 139.392, 82.2], ["M9", 139.392, 86.2],
  ["M9", 139.392, 120.2], ["M9", 139.392, 124.2], ["M9", 139.392, 128.2], ["M9", 139.392, 132.2], ["M9", 139.392, 136.2],
  ["M9", 139.392, 170.2], ["M9", 139.392, 174.2], ["M9", 139.392, 178.2], ["M9", 139.392, 182.2], ["M9", 139.392, 186.2],
  ["M9", 139.392, 220.2], ["M9", 139.392, 224.2], ["M9", 139.392, 228.2], ["M9", 139.392, 232.2], ["M9", 139.392, 236.2],
  ["M9", 191.392, 20.2], ["M9", 191.392, 24.2], ["M9", 191.392, 28.2], ["M9", 191.392, 32.2], ["M9", 191.392, 36.2],
  ["M9", 191.392, 70.2], ["M9", 191.392, 74.2], ["M9", 191.392, 78.2], ["M9", 191.392, 82.2], ["M9", 191.392, 86.2],
  ["M9", 191.392, 120.2], ["M9", 191.392, 124.2], ["M9", 191.392, 128.2], ["M9", 191.392, 132.2], ["M9", 191.392, 136.2],
  ["M9", 191.392, 170.2], ["M9", 191.392, 174.2], ["M9", 191.392, 178.2], ["M9", 191.392, 182.2], ["M9", 191.392, 186.2],
  ["M9", 191.392, 220.2], ["M9", 191.392, 224.2], ["M9", 191.392, 228.2], ["M9", 191.392, 232.2], ["M9", 191.392, 236.2],
  ["M9", 243.392, 70.2], ["M9", 243.392, 74.2], ["M9", 243.392, 78.2], ["M9", 243.392, 82.2], ["M9", 243.392, 86.2],
  ["M9", 243.392, 120.2], ["M9", 243.392, 124.2], ["M9", 243.392, 128.2], ["M9", 243.392, 132.2], ["M9", 243.392, 136.2],
  ["M9", 243.392, 170.2], ["M9", 243.392, 174.2], ["M9", 243.392, 178.2], ["M9", 243.392, 182.2], ["M9", 243.392, 186.2],
  ["M9", 243.392, 220.2], ["M9", 243.392, 224.2], ["M9", 243.392, 228.2], ["M9", 243.392, 232.2], ["M9", 243.392, 236.2],
  ["M9", 295.392, 20.2], ["M9", 295.392, 24.2], ["M9", 295.392, 28.2], ["M9", 295.392, 32.2], ["M9", 295.392, 36.2],
  ["M9", 295.392, 70.2], ["M9", 295.392, 74.2], ["M9", 295.392, 78.2], ["M9", 295.392, 82.2], ["M9", 295.392, 86.2],
  ["M9", 295.392, 120.2], ["M9", 295.392, 124.2], ["M9", 295.392, 128.2], ["M9", 295.392, 132.2], ["M9", 295.392, 136.2],
  ["M9", 295.392, 170.2], ["M9", 295.392, 174.2], ["M9", 295.392, 178.2], ["M9", 295.392, 182.2], ["M9", 295.392, 186.2],
  ["M9", 295.392, 220.2], ["M9", 295.392, 224.2], ["M9", 295.392, 228.2], ["M9", 295.392, 232.2], ["M9", 295.392, 236.2],
  ["M9", 347.392, 20.2], ["M9", 347.392, 24.2], ["M9", 347.392, 28.2], ["M9", 347.392, 32.2], ["M9", 347.392, 36.2],
  ["M9", 347.392, 70.2], ["M9", 347.392, 74.2], ["M9", 347.392, 78.2], ["M9", 347.392, 82.2], ["M9", 347.392, 86.2],
  ["M9", 347.392, 120.2], ["M9", 347.392, 124.2], ["M9", 347.392, 128.2], ["M9", 347.392, 132.2], ["M9", 347.392, 136.2],
  ["M9", 347.392, 170.2], ["M9", 347.392, 174.2], ["M9", 347.392, 178.2], ["M9", 347.392, 182.2], ["M9", 347.392, 186.2],
  ["M9", 347.392, 220.2], ["M9", 347.392, 224.2], ["M9", 347.392, 228.2], ["M9", 347.392, 232.2], ["M9", 347.392, 236.2],
  ["M9", 399.392, 20.2], ["M9", 399.392, 24.2], ["M9", 399.392, 28.2], ["M9", 399.392, 32.2], ["M9", 399.392, 36.2],
  ["M9", 399.392, 70.2], ["M9", 399.392, 74.2], ["M9", 399.392, 78.2], ["M9", 399.392, 82.2], ["M9", 399.392, 86.2],
  ["M9", 399.392, 120.2], ["M9", 399.392, 124.2], ["M9", 399.392, 128.2], ["M9", 399.392, 132.2], ["M9", 399.392, 136.2],
  ["M9", 399.392, 170.2], ["M9", 399.392, 174.2], ["M9", 399.392, 178.2], ["M9", 399.392, 182.2], ["M9", 399.392, 186.2],
  ["M9", 399.392, 220.2], ["M9", 399.392, 224.2], ["M9", 399.392, 228.2], ["M9", 399.392, 232.2], ["M9", 399.392, 236.2],
  ["M9", 451.392, 20.2], ["M9", 451.392, 24.2], ["M9", 451.392, 28.2], ["M9", 451.392, 32.2], ["M9", 451.392, 36.2],
  ["M9", 451.392, 70.2], ["M9", 451.392, 74.2], ["M9", 451.392, 78.2], ["M9", 451.392, 82.2], ["M9", 451.392, 86.2],
  ["M9", 451.392, 120.2], ["M9", 451.392, 124.2], ["M9", 451.392, 128.2], ["M9", 451.392, 132.2], ["M9", 451.392, 136.2],
  ["M9", 451.392, 170.2], ["M9", 451.392, 174.2], ["M9", 451.392, 178.2], ["M9", 451.392, 182.2], ["M9", 451.392, 186.2],
  ["M9", 451.392, 220.2], ["M9", 451.392, 224.2], ["M9", 451.392, 228.2], ["M9", 451.392, 232.2], ["M9", 451.392, 236.2],
  ["M9", 503.392, 20.2], ["M9", 503.392, 24.2], ["M9", 503.392, 28.2], ["M9", 503.392, 32.2], ["M9", 503.392, 36.2],
  ["M9", 503.392, 70.2], ["M9", 503.392, 74.2], ["M9", 503.392, 78.2], ["M9", 503.392, 82.2], ["M9", 503.392, 86.2],
  ["M9", 503.392, 120.2], ["M9", 503.392, 124.2], ["M9", 503.392, 128.2], ["M9", 503.392, 132.2], ["M9", 503.392, 136.2],
  ["M9", 503.392, 170.2], ["M9", 503.392, 174.2], ["M9", 503.392, 178.2], ["M9", 503.392, 182.2], ["M9", 503.392, 186.2],
  ["M9", 503.392, 220.2], ["M9", 503.392, 224.2], ["M9", 503.392, 228.2], ["M9", 503.392, 232.2], ["M9", 503.392, 236.2],
]
sources.VSS = [
  ["M9", 9.392, 20.2], ["M9", 9.392, 24.2], ["M9", 9.392, 28.2], ["M9", 9.392, 32.2], ["M9", 9.392, 36.2],
  ["M9", 9.392, 70.2], ["M9", 9.392, 74.2], ["M9", 9.392, 78.2], ["M9", 9.392, 82.2], ["M9", 9.392, 86.2],
  ["M9", 9.392, 120.2], ["M9", 9.392, 124.2], ["M9", 9.392, 128.2], ["M9", 9.392, 132.2], ["M9", 9.392, 136.2],
  ["M9", 9.392, 170.2], ["M9", 9.392, 174.2], ["M9", 9.392, 178.2], ["M9", 9.392, 182.2], ["M9", 9.392, 186.2],
  ["M9", 9.392, 220.2], ["M9", 9.392, 224.2], ["M9", 9.392, 228.2], ["M9", 9.392, 232.2], ["M9", 9.392, 236.2],
  ["M9", 61.392, 20.2], ["M9", 61.392, 24.2], ["M9", 61.392, 28.2], ["M9", 61.392, 32.2], ["M9", 61.392, 36.2],
  ["M9", 61.392, 70.2], ["M9", 61.392, 74.2], ["M9", 61.392, 78.2], ["M9", 61.392, 82.2], ["M9", 61.392, 86.2],
  ["M9", 61.392, 120.2], ["M9", 61.392, 124.2], ["M9", 61.392, 128.2], ["M9", 61.392, 132.2], ["M9", 61.392, 136.2],
  ["M9", 61.392, 170.2], ["M9", 61.392, 174.2], ["M9", 61.392, 178.2], ["M9", 61.392, 182.2], ["M9", 61.392, 186.2],
  ["M9", 61.392, 220.2], ["M9", 61.392, 224.2], ["M9", 61.392, 228.2], ["M9", 61.392, 232.2], ["M9", 61.392, 236.2],
  ["M9", 113.392, 20.2], ["M9", 113.392, 24.2], ["M9", 113.392, 28.2], ["M9", 113.392, 32.2], ["M9", 113.392, 36.2],
  ["M9", 113.392, 70.2], ["M9", 113.392, 74.2], ["M9", 113.392, 78.2], ["M9", 113.392, 82.2], ["M9", 113.392, 86.2],
  ["M9", 113.392, 120.2], ["M9", 113.392, 124.2], ["M9", 113.392, 128.2], ["M9", 113.392, 132.2], ["M9", 113.392, 136.2],
  ["M9", 113.392, 170.2], ["M9", 113.392, 174.2], ["M9", 113.392, 178.2], ["M9", 113.392, 182.2], ["M9", 113.392, 186.2],
  ["M9", 113.392, 220.2], ["M9", 113.392, 224.2], ["M9", 113.392, 228.2], ["M9", 113.392, 232.2], ["M9", 113.392, 236.2],
  ["M9", 165.392, 20.2], ["M9", 165.392, 24.2], ["M9", 165.392, 28.2], ["M9", 165.392, 32.2], ["M9", 165.392, 36.2],
  ["M9", 165.392, 70.2], ["M9", 165.392, 74.2], ["M9", 165.392, 78.2], ["M9", 165.392, 82.2], ["M9", 165.392, 86.2],
  ["M9", 165.392, 120.2], ["M9", 165.392, 124.2], ["M9", 165.392, 128.2], ["M9", 165.392, 132.2], ["M9", 165.392, 136.2],
  ["M9", 165.392, 170.2], ["M9", 165.392, 174.2], ["M9", 165.392, 178.2], ["M9", 165.392, 182.2], ["M9", 165.392, 186.2],
  ["M9", 165.392, 220.2], ["M9", 165.392, 224.2], ["M9", 165.392, 228.2], ["M9", 165.392, 232.2], ["M9", 165.392, 236.2],
  ["M9", 217.392, 20.2], ["M9", 217.392, 24.2], ["M9", 217.392, 28.2], ["M9", 217.392, 32.2], ["M9", 217.392, 36.2],
  ["M9", 217.392, 70.2], ["M9", 217.392, 74.2], ["M9", 217.392, 78.2], ["M9", 217.392, 82.2], ["M9", 217.392, 86.2],
  ["M9", 217.392, 120.2], ["M9", 217.392, 124.2], ["M9", 217.392, 128.2], ["M9", 217.392, 132.2], ["M9", 217.392, 136.2],
  ["M9", 217.392, 170.2], ["M9", 217.392, 174.2], ["M9", 217.392, 178.2], ["M9", 217.392, 182.2], ["M9", 217.392, 186.2],
  ["M9", 217.392, 220.2], ["M9", 217.392, 224.2], ["M9", 217.392, 228.2], ["M9", 217.392, 232.2], ["M9", 217.392, 236.2],
  ["M9", 269.392, 70.2], ["M9", 269.392, 74.2], ["M9", 269.392, 78.2], ["M9", 269.392, 82.2], ["M9", 269.392, 86.2],
  ["M9", 269.392, 120.2], ["M9", 269.392, 124.2], ["M9", 269.392, 128.2], ["M9", 269.392, 132.2], ["M9", 269.392, 136.2],
  ["M9", 269.392, 170.2], ["M9", 269.392, 174.2], ["M9", 269.392, 178.2], ["M9", 269.392, 182.2], ["M9", 269.392, 186.2],
  ["M9", 269.392, 220.2], ["M9", 269.392, 224.2], ["M9", 269.392, 228.2], ["M9", 269.392, 232.2], ["M9", 269.392, 236.2],
  ["M9", 321.392, 20.2], ["M9", 321.392, 24.2], ["M9", 321.392, 28.2], ["M9", 321.392, 32.2], ["M9", 321.392, 36.2],
  ["M9", 321.392, 70.2], ["M9", 321.392, 74.2], ["M9", 321.392, 78.2], ["M9", 321.392, 82.2], ["M9", 321.392, 86.2],
  ["M9", 321.392, 120.2], ["M9", 321.392, 124.2], ["M9", 321.392, 128.2], ["M9", 321.392, 132.2], ["M9", 321.392, 136.2],
  ["M9", 321.392, 170.2], ["M9", 321.392, 174.2], ["M9", 321.392, 178.2], ["M9", 321.392, 182.2], ["M9", 321.392, 186.2],
  ["M9", 321.392, 220.2], ["M9", 321.392, 224.2], ["M9", 321.392, 228.2], ["M9", 321.392, 232.2], ["M9", 321.392, 236.2],
  ["M9", 373.392, 20.2], ["M9", 373.392, 24.2], ["M9", 373.392, 28.2], ["M9", 373.392, 32.2], ["M9", 373.392, 36.2],
  ["M9", 373.392, 70.2], ["M9", 373.392, 74.2], ["M9", 373.392, 78.2], ["M9", 373.392, 82.2], ["M9", 373.392, 86.2],
  ["M9", 373.392, 120.2], ["M9", 373.392, 124.2], ["M9", 373.392, 128.2], ["M9", 373.392, 132.2], ["M9", 373.392, 136.2],
  ["M9", 373.392, 170.2], ["M9", 373.392, 174.2], ["M9", 373.392, 178.2], ["M9", 373.392, 182.2], ["M9", 373.392, 186.2],
  ["M9", 373.392, 220.2], ["M9", 373.392, 224.2], ["M9", 373.392, 228.2], ["M9", 373.392, 232.2], ["M9", 373.392, 236.2],
  ["M9", 425.392, 20.2], ["M9", 425.392, 24.2], ["M9", 425.392, 28.2], ["M9", 425.392, 32.2], ["M9", 425.392, 36.2],
  ["M9", 425.392, 70.2], ["M9", 425.392, 74.2], ["M9", 425.392, 78.2], ["M9", 425.392, 82.2], ["M9", 425.392, 86.2],
  ["M9", 425.392, 120.2], ["M9", 425.392, 124.2], ["M9", 425.392, 128.2], ["M9", 425.392, 132.2], ["M9", 425.392, 136.2],
  ["M9", 425.392, 170.2], ["M9", 425.392, 174.2], ["M9", 425.392, 178.2], ["M9", 425.392, 182.2], ["M9", 425.392, 186.2],
  ["M9", 425.392, 220.2], ["M9", 425.392, 224.2], ["M9", 425.392, 228.2], ["M9", 425.392, 232.2], ["M9", 425.392, 236.2],
  ["M9", 477.392, 20.2], ["M9", 477.392, 24.2], ["M9", 477.392, 28.2], ["M9", 477.392, 32.2], ["M9", 477.392, 36.2],
  ["M9", 477.392, 70.2], ["M9", 477.392, 74.2], ["M9", 477.392, 78.2], ["M9", 477.392, 82.2], ["M9", 477.392, 86.2],
  ["M9", 477.392, 120.2], ["M9", 477.392, 124.2], ["M9", 477.392, 128.2], ["M9", 477.392, 132.2], ["M9", 477.392, 136.2],
  ["M9", 477.392, 170.2], ["M9", 477.392, 174.2], ["M9", 477.392, 178.2], ["M9", 477.392, 182.2], ["M9", 477.392, 186.2],
  ["M9", 477.392, 220.2], ["M9", 477.392, 224.2], ["M9", 477.392, 228.2], ["M9", 477.392, 232.2], ["M9", 477.392, 236.2],
]

[[macro]]
name = "bb_band"
lef = "build/bb_band/bb_band.lef"
gds = "build/bb_band/final.gds"
lib = { slow = "build/bb_band/bb_band_ss.lib", typical = "build/bb_band/bb_band_tt.lib", fast = "build/bb_band/bb_band_ff.lib" }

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
