source flow/lib/util.tcl
source flow/isfahan_bb/setup.tcl

load_stage 6_place
set_routing_layers -signal $min_routing_layer-$signal_top_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# trees
set detached [detach_sram_clocks $macro_masters $sram_clock_pins]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $max_skew -no_inverters -sink_clustering_enable -sink_clustering_max_diameter $cluster_diameter
attach_sram_clocks $detached
global_connect

# setup repair behind the trees
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_design
global_connect
detailed_placement
check_placement -verbose

report_clock_skew
estimate_parasitics -placement
check_supplies
save_stage 7_clock
record_stage 7_clock
