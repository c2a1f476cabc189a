source flow/lib/util.tcl
source flow/$::env(LEVEL)/setup.tcl

load_stage 5_stitch
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# repair
# every port that switches meets a buffer first, which also gives hold
# repair at an input one net to pad for all of its registers. then slew,
# capacitance and fan-out, and setup under ideal clocks. setup repair can
# leave long wires on the buffers it inserts, so the electrical repair runs
# once more after it.
# the test ports are held constant in func, and neither buffer_ports nor
# repair_design would touch their long nets, so the case analysis is lifted
# until their trees are built.
if {[info exists case_ports]} {
  unset_case_analysis [get_ports $case_ports]
}
buffer_ports
estimate_parasitics -placement
repair_design
if {[info exists case_ports]} {
  set_case_analysis 0 [get_ports $case_ports]
}
repair_timing -setup
repair_design
global_connect

# legalization
detailed_placement

# second repair
# legalization moves the buffers that repair left over macros and partitions
# to the nearest free rows, at the top up to 100 um, so repair runs again on
# the legal placement.
estimate_parasitics -placement
repair_timing -setup
repair_design

# ports that lost their buffer
# buffer_ports takes a buffer that timing-driven global placement put at a
# port for the port's own, and setup repair may then take that buffer out,
# which left host_in_valid on a gate. Inputs buffered already are skipped,
# and outputs keep the buffers of the first repair.
buffer_ports -inputs
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

check_macro_placement $macro_halo
check_supplies
check_vt_share $slvt_limit
save_stage 6_place
