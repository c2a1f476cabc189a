# the top's constraints, with the clock at one partition 150 ps late, as if
# its tree had been balanced to a wrong view. flat timing must fail on it.
source constraints/isfahan_bb/func.sdc
set_clock_latency 150 [get_pins u_band_l1/clk_core]
