source flow/lib/util.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/extract.tcl

load_built_stage 9_global_route both
set_routing_layers -signal $min_routing_layer-$signal_top_layer -clock $clock_layers

proc route {} {
  detailed_route -output_drc $::results/reports/route_drc.rpt \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::signal_top_layer \
    -droute_end_iter $::route_iterations -verbose 1
}

proc report_corners {} {
  foreach corner {slow typical fast} {
    puts "$corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps, hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
  }
}

route
extract_routed $results/10_route_unrepaired.def 1
read_constraints_again
report_corners

# hold on the extracted wires
# where the routed wires read hold under the margin, the short paths are
# padded on the extracted wires and only the touched nets are routed again
if {[sta::worst_slack -min] < $hold_margin} {
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  global_connect
  detailed_placement
  global_route -end_incremental
  route
}
set drc [route_violations $results/reports/route_drc.rpt]
puts "router violations: $drc"

save_stage 10_route

# timing on the extracted wires, after the database is written, because
# extraction drops the router's patches
extract_routed $results/10_route.def
read_constraints_again
report_corners
record_stage 10_route 0 $drc
