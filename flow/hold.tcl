source flow/lib/util.tcl
source flow/$::env(LEVEL)/setup.tcl

# hold is repaired at FF with SS loaded beside it, so that no hold buffer
# costs setup at SS
load_built_stage 7_clock both
set_routing_layers -signal $min_routing_layer-$signal_top_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# the delay cells, which the pattern for thin sizes bars, pad hold in half
# the cells that buffers take
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow typical fast} {
  puts "$corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps, hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
}
check_supplies
save_stage 8_hold
record_stage 8_hold
