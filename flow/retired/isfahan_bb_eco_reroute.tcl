# the eco top's metal-only reroute against the eco abstract, which the
# partition ECO's blockages replaced. Outside the build; it runs at commit
# 5d789e6 as flow/isfahan_bb/eco.tcl, by make isfahan_bb-eco.

source flow/lib/util.tcl
source flow/lib/eco.tcl
source flow/isfahan_bb/setup.tcl
source flow/lib/extract.tcl

# the frozen top around the eco revision's partition
# The top keeps the base's cells, places, netlist and clock tree. Its
# partitions take the eco revision's abstract, which the make rule passes
# with the eco views. The top routes over the partitions through the gaps
# of their abstract, and the ECO's new wires can close a gap that a top wire
# runs through, so every net of the top that the router now finds against
# the new abstract is routed again, and no other: a metal-only change. The
# top is then timed on its extracted wires with the eco views.
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results/reports
load_built_stage 11_final both
set_routing_layers -signal $min_routing_layer-$signal_top_layer -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set base_cells [cell_places]
set base_wires [wire_signatures]

# the eco revision's abstract in place of the base's
# a library takes its file's name, so the abstract is read from a copy
# named for the revision, beside the base's of the same cell name
set eco_lef $eco_results/eco_band.lef
file copy -force $::env(BAND_LEF) $eco_lef
read_lef -library $eco_lef
set eco_master [[$db findLib eco_band] findMaster bb_band]
if {$eco_master eq "NULL"} {
  error "$::env(BAND_LEF) holds no bb_band"
}
set bands [macros_by_master bb_band]
foreach inst $bands {
  if {![$inst swapMaster $eco_master]} {
    error "[$inst getName] cannot take the eco abstract"
  }
}
puts "eco abstract: [llength [$eco_master getObstructions]] blockages, on [llength $bands] partitions"

# nets against the new abstract
set before $eco_results/reports/eco_top_drc_before.rpt
check_routes $before
set nets [violation_nets $before]
puts "nets against the eco abstract: [join $nets {, }]"

set route_report $eco_results/reports/eco_top_route_drc.rpt
if {[llength $nets]} {
  global_route -start_incremental
  reroute $nets $route_report
}
set drc [check_routes $eco_results/reports/eco_top_drc.rpt]
if {$drc > 0} {
  error "$drc routing violations after the top's nets were routed again"
}

# changes against the base: wires only
lassign [cell_changes $base_cells] counts lines
set changed_nets [rerouted_nets $base_wires]
set channel [open $eco_results/reports/eco_changes.rpt w]
puts $channel [format "cells added %d, removed %d, resized %d, moved %d; nets rerouted %d (%d against the eco abstract)" \
  {*}[dict values $counts] [llength $changed_nets] [llength $nets]]
foreach line $lines {
  puts $channel $line
}
foreach name $changed_nets {
  puts $channel "rerouted $name"
}
close $channel
if {[llength $lines]} {
  error "the top's cells changed: [lindex $lines 0]"
}
puts "nets rerouted: [llength $changed_nets]"

# the database is written before extraction, which drops the router's
# patches
write_db $eco_results/11_final.odb
write_def $eco_results/11_final.def

extract_routed $eco_results/11_final.def
read_constraints_again
foreach corner {slow typical fast} {
  puts "$corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps, hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
  report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 1 > $eco_results/reports/eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1 > $eco_results/reports/eco_hold_$corner.rpt
}
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  error "the top misses timing with the ECO partition"
}
