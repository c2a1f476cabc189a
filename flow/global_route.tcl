source flow/lib/util.tcl
source flow/$::env(LEVEL)/setup.tcl

load_built_stage 8_hold both
set_routing_layers -signal $min_routing_layer-$signal_top_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$signal_top_layer $routing_adjustment
if {[info exists upper_routing_adjustment]} {
  set_global_routing_layer_adjustment $upper_routing_layers $upper_routing_adjustment
}

# overflow of the last congestion table
proc route_overflow {messages} {
  set overflow 0
  foreach line [split $messages "\n"] {
    regexp {^Total\s.*\s([0-9]+)\s*$} $line -> overflow
    regexp {GRT-9038\] Overflow: ([0-9]+) tracks} $line -> overflow
  }
  return $overflow
}

utl::redirectStringBegin
global_route -allow_congestion -congestion_report_file $results/reports/congestion.rpt -verbose
set messages [utl::redirectStringEnd]
puts -nonewline $messages
estimate_parasitics -global_routing
read_constraints_again
foreach corner {slow typical fast} {
  puts "$corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps, hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
}

# repair on the routes
# the routed wires read hold a few ps worse than the placement did, so hold
# and setup are repaired once more, with hold aimed past the margin by what
# detailed routing takes, and the routes follow the changes.
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold_margin [expr {$hold_margin + $route_hold_allowance}]
global_connect
detailed_placement
utl::redirectStringBegin
global_route -end_incremental
append messages [utl::redirectStringEnd]
set overflow [route_overflow $messages]
puts "overflow: $overflow tracks"

estimate_parasitics -global_routing
foreach corner {slow typical fast} {
  puts "$corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps, hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
}

# access to every pin, the SRAMs' above all
utl::redirectStringBegin
set failed [catch {pin_access} problem]
set access [utl::redirectStringEnd]
puts -nonewline $access
set channel [open $results/reports/pin_access.rpt w]
puts -nonewline $channel $access
if {$failed} {
  puts $channel $problem
}
close $channel
if {$failed} {
  error "pins without access: $problem"
}

# the channel in front of the state macro, whose pins are the densest
if {[info exists state_channel]} {
  set macro [lindex [macros_by_master fakeram7_64x256] 0]
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - [ord::microns_to_dbu $state_channel]}]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= [$box xMin] || $y < [$box yMin] || $y >= [$box yMax]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set channel_area [expr {$state_channel * [ord::dbu_to_microns [$box dy]]}]
  set channel [open $results/reports/pin_access.rpt a]
  puts $channel [format "state macro channel: %.1f x %.1f um, %d cells, %.1f um2, %.1f%% of the channel" \
    $state_channel [ord::dbu_to_microns [$box dy]] $cells $area [expr {100.0 * $area / $channel_area}]]
  close $channel
}

check_placement -verbose
check_supplies
save_stage 9_global_route
record_stage 9_global_route $overflow
