source flow/lib/util.tcl
source flow/lib/eco.tcl
source flow/bb_band/setup.tcl
source flow/lib/extract.tcl

# the routed base is read from the partition's folder, and all that the
# change writes goes to the eco revision's own
load_built_stage 11_final both
set results $::env(ECO_RESULTS)
file mkdir $results/reports
set_routing_layers -signal $min_routing_layer-$signal_top_layer -clock $clock_layers

set max_added [expr {[info exists ::env(ECO_MAX_ADDED)] ? $::env(ECO_MAX_ADDED) : 150}]
set max_moved [expr {[info exists ::env(ECO_MAX_MOVED)] ? $::env(ECO_MAX_MOVED) : 400}]

# base placement and wires
set db [ord::get_db]
set block [ord::get_db_block]
set base_shapes [frozen_shapes]
set base_cells [cell_places]
set base_wires [wire_signatures]

# the frozen top's wires over the partition
# The top routes over the partition through the gaps of its abstract. Around
# each of its wires, the places where a new wire would close such a gap are
# blockages while the change is routed, and are taken off before the stage is
# saved, so that the abstract does not carry them.
set keepouts {}
set channel [open $::env(ECO_KEEPOUT)]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  if {[llength $line] != 5 || [llength [lsearch -all -not -regexp [lrange $line 1 end] {^[0-9]+$}]]} {
    error "$::env(ECO_KEEPOUT): unparsed line: $line"
  }
  lassign $line name x0 y0 x1 y1
  set layer [[$db getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "$::env(ECO_KEEPOUT): no layer $name"
  }
  lappend keepouts [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
}
close $channel
if {[llength $keepouts] == 0} {
  error "$::env(ECO_KEEPOUT) holds no blockage"
}
puts "blockages around the top's wires: [llength $keepouts]"

remove_fillers
global_route -start_incremental

# registers of the new netlist
# registers pair by name, and those the database lacks are the change's own
read_gate_netlist $::env(ECO_NETLIST)
set new_flops {}
foreach inst [lsort [array names netlist::master]] {
  set master [$db findMaster $netlist::master($inst)]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[$block findInst [database_name $inst]] eq "NULL"} {
    lappend new_flops $inst
  }
}
set gone {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![info exists netlist::master([netlist_inst_name [$inst getName]])]} {
    lappend gone [$inst getName]
  }
}
if {[llength $gone]} {
  error "[llength $gone] registers of the layout are not in the new netlist, such as [lindex $gone 0]"
}
puts "new registers: [join $new_flops {, }]"

# changed cones
# the logic in front of the tap macro's write enables and the new registers'
# data pins is taken whole from the new netlist
set tap_macro [lindex [macros_by_master fakeregfile_32x46] 0]
set roots {}
foreach iterm [$tap_macro getITerms] {
  if {[string match wen* [[$iterm getMTerm] getName]]} {
    lappend roots [list [$tap_macro getName] [[$iterm getMTerm] getName]]
  }
}
foreach inst $new_flops {
  lappend roots [list $inst D]
}
set cone_cells {}
set boundary {}
foreach root $roots {
  lassign [netlist_cone {*}$root] cells sources
  lappend cone_cells {*}$cells
  set boundary [dict merge $boundary $sources]
}
set cone_cells [lsort -unique $cone_cells]
puts "cone: [llength $cone_cells] cells, [dict size $boundary] inputs"

# new registers, as scan flops
set added {}
foreach inst $new_flops {
  set master [dict get $scan_twins $netlist::master($inst)]
  set flop [odb::dbInst_create $block [$db findMaster $master] [database_name $inst]]
  lappend added $flop
}

# nets
# each net of the cones is a new net, but where it comes from a register, a
# block or a port of the layout, which keeps its own
set net_of {}
dict for {net source} $boundary {
  lassign $source inst pin
  if {$inst eq ""} {
    set found [[$block findBTerm $pin] getNet]
  } else {
    set owner [$block findInst [database_name $inst]]
    if {$owner eq "NULL"} {
      error "$inst, which feeds the change, is not in the layout"
    }
    set found [[$owner findITerm $pin] getNet]
    if {$found eq "NULL"} {
      set found [odb::dbNet_create $block eco$net]
      [$owner findITerm $pin] connect $found
    }
  }
  dict set net_of $net $found
}
foreach inst $cone_cells {
  foreach pin $netlist::pins($inst) {
    set net $netlist::pin($inst,$pin)
    if {![dict exists $net_of $net]} {
      dict set net_of $net [odb::dbNet_create $block eco$net]
    }
  }
}

# cells of the cones
foreach inst $cone_cells {
  set cell [odb::dbInst_create $block [$db findMaster $netlist::master($inst)] eco$inst]
  foreach pin $netlist::pins($inst) {
    [$cell findITerm $pin] connect [dict get $net_of $netlist::pin($inst,$pin)]
  }
  lappend added $cell
}

# write enables and new data pins
# the old enable logic is swept once nothing reads it
set removed {}
set trimmed {}
foreach root $roots {
  lassign $root inst pin
  set iterm [[$block findInst [database_name $inst]] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [dict get $net_of $netlist::pin($inst,$pin)]
  if {$old ne "NULL"} {
    sweep_dead_logic $old removed trimmed
  }
}
puts "swept: [llength $removed] cells"
set touched [lsort -unique $trimmed]
foreach net [dict values $net_of] {
  lappend touched [$net getName]
}

# clock
# each new register joins the leaf net of the registers that feed it and
# share its clock in the new netlist, so that no clock buffer is added
foreach inst $new_flops {
  set flop [$block findInst [database_name $inst]]
  set votes {}
  dict for {net source} $boundary {
    lassign $source driver pin
    if {$driver eq "" || $driver in $new_flops || ![info exists netlist::pin($driver,CLK)]} continue
    if {$netlist::pin($driver,CLK) ne $netlist::pin($inst,CLK)} continue
    set clock [[[$block findInst [database_name $driver]] findITerm CLK] getNet]
    dict incr votes [$clock getName]
  }
  if {[dict size $votes] == 0} {
    error "no register of the layout shares the clock of $inst"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  [$flop findITerm CLK] connect [$block findNet $leaf]
  lappend touched $leaf
  set leaf_driver [[[$block findNet $leaf] getFirstOutput] getInst]
  puts "$inst on clock net $leaf, driven by [$leaf_driver getName] ([[$leaf_driver getMaster] getName])"
  set qn [$flop findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block eco_[$flop getName]_QN]
  }
}
global_connect

# placement
# only the new cells move, and the limits are checked before any routing
place_near_pins $added
legalize_new_cells $added
check_placement -verbose
check_change_limits [lindex [cell_changes $base_cells] 0] $max_added $max_moved

# scan
# the new registers go into the chain whose register lies nearest to them,
# behind it, and take its place before the next scan input
set chains [llength [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
set new_insts [lmap inst $new_flops { $block findInst [database_name $inst] }]
set x0 0
set y0 0
foreach flop $new_insts {
  lassign [$flop getLocation] x y
  incr x0 $x
  incr y0 $y
}
set x0 [expr {$x0 / [llength $new_insts]}]
set y0 [expr {$y0 / [llength $new_insts]}]
set nearest ""
set best inf
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach flop [trace_scan_chain $chain] {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $best} {
      set best $distance
      set nearest [list $chain $flop]
    }
  }
}
lassign $nearest chain previous
puts "scan: the new registers follow [$previous getName] on chain $chain"
set flops [trace_scan_chain $chain]
set position [lsearch -exact $flops $previous]
set next_end {}
if {$position == [llength $flops] - 1} {
  set next [$block findBTerm "scan_out\[$chain\]"]
} else {
  set next [[lindex $flops [expr {$position + 1}]] findITerm SI]
  set next_end [list [[lindex $flops [expr {$position + 1}]] getName]/SI]
}
set link [$next getNet]
lappend touched [$link getName]
set enable [[$previous findITerm SE] getNet]
lappend touched [$enable getName]
foreach flop $new_insts {
  [$flop findITerm SE] connect $enable
  [$flop findITerm SI] connect $link
  set link [[$flop findITerm QN] getNet]
}
$next disconnect
$next connect $link
lappend touched [$link getName]

# chain lengths, in the stitch step's words, for the scan shift check
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [trace_scan_chain $chain]
  if {[string match $scan_last_avoid [[lindex $flops end] getName]]} {
    error "chain $chain ends on [[lindex $flops end] getName]"
  }
  puts "scan: chain $chain has [llength $flops] registers, last [[lindex $flops end] getName]"
}

# routing
set route_report $results/reports/eco_route_drc.rpt
set rerouted $touched
reroute $touched $route_report
extract_routed $results/10_eco.def 1
read_constraints_again

# hold on the touched paths
# the ends that the change feeds are padded with delay cells, one at a time
# before the pin, where they read under the margin on the extracted wires
set ends {}
foreach flop $new_insts {
  lappend ends [$flop getName]/SI
}
foreach root $roots {
  lassign $root inst pin
  lappend ends [database_name $inst]/$pin
}
lappend ends {*}$next_end
unset_dont_use $hold_cells
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach end $ends {
    set slack [get_property [get_pins $end] slack_min]
    puts [format "hold at %s: %.1f ps" $end $slack]
    if {$slack < $hold_margin} {
      lappend short $end $slack
    }
  }
  if {[llength $short] == 0} break
  global_route -start_incremental
  set padded {}
  foreach {end slack} $short {
    set cell [lindex $hold_cells [expr {min(3, int(($hold_margin - $slack) / 12.0))}]]
    set pin [get_pins $end]
    set old [[sta::sta_to_db_pin $pin] getNet]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
    lappend added [sta::sta_to_db_inst $buffer]
    lappend padded [$old getName] [[[sta::sta_to_db_pin $pin] getNet] getName]
  }
  legalize_new_cells $added
  lappend rerouted {*}$padded
  reroute $padded $route_report
  extract_routed $results/10_eco.def 1
  read_constraints_again
}
foreach end $ends {
  set pin [get_pins $end]
  puts [format "%s: setup %.1f ps, hold %.1f ps" $end [get_property $pin slack_max] [get_property $pin slack_min]]
  if {[get_property $pin slack_min] < $hold_margin} {
    error "hold at $end is still under the margin"
  }
}
report_checks -path_delay min -through [get_pins $ends] -group_path_count 20 -format end > $results/reports/eco_hold_ends.rpt

# timing at each corner
# setup must meet, and hold keep the base's margin, on the extracted wires
set missed {}
foreach corner {slow typical fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "%s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  if {$setup < 0 || $hold < $hold_margin} {
    lappend missed $corner
  }
}
if {[llength $missed]} {
  error "timing after the change misses at [join $missed {, }]"
}

set drc [check_routes $results/reports/eco_drc.rpt]
if {$drc > 0} {
  error "$drc routing violations after the change"
}

# changes against the base
# fillers are left out, since the final step fills every gap anew
lassign [cell_changes $base_cells] counts lines
set changed_nets [rerouted_nets $base_wires]
set frozen [expr {[frozen_shapes] eq $base_shapes ? "unchanged" : "changed"}]
set summary [format "cells added %d, removed %d, resized %d, moved %d; nets rerouted %d (%d taken up by the change)" \
  {*}[dict values $counts] [llength $changed_nets] [llength [lsort -unique $rerouted]]]
set channel [open $results/reports/eco_changes.rpt w]
puts $channel $summary
puts $channel "outline, rows and pins $frozen"
puts $channel [join $lines "\n"]
foreach name $changed_nets {
  puts $channel "rerouted $name"
}
close $channel
puts $summary
if {$frozen ne "unchanged"} {
  error "the change moved the outline, rows or pins"
}
check_change_limits $counts $max_added $max_moved

# the routed stage's name lets the base's final and view steps run on it
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
save_stage 10_route
record_stage 10_eco 0 $drc

# a copy of the netlist without the scan outputs, which the RTL ties low, for
# the equivalence check
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $results/equiv.v
