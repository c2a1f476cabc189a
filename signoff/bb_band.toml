include = "signoff/bb_band.limits.toml"
name = "bb_band-$variant"
design = "designs/bb_band.json"

[vars]
variant = "base"

[files]
synth = "build/bb_band/1_synth.v"
def = "build/bb_band/11_final.def"
gds = "build/bb_band/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bb_band/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bb_band/shift.sdc"]

# port budgets
# each side outside the partition has 35% of the period, and a top register
# launches no earlier than 20 ps after the edge. they count from the mean
# clock arrival at the partition's registers, to which the top's tree is
# balanced. every input is driven by a BUFx4 repeater and every output sees
# 4 fF.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.342]
output_ns = [0.0, 0.342]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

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

# the top's memories, which the bench around the partition instantiates
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL drives the scan outputs low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the test-mode pin of the integration plan; the partition has no asynchronous reset, clock mux or synchronizer bypass for it to select, so nothing inside reads it"

# the die outline of the RTL freeze section, 145.58 x 97.20 um (see the
# specification, RTL freeze)
[[goal]]
figure = "die_area_um2"
min = 14140
max = 14160
