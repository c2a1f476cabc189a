source flow/lib/util.tcl
source flow/bb_band/setup.tcl

read_libraries
read_verilog $results/1_synth.v
link_design $design
read_constraints $sdc
check_timing_setup
check_vt_share $slvt_limit

# outline
# the core is a fixed outline (see the specification, RTL freeze), not one
# derived from each netlist, because the sign-off goal holds the die area.
# registers count at the size of their scan twins, which replace them in the
# next step, so that the utilization printed here holds after the swap.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twin_area {}
foreach {plain scan} $scan_twins {
  set twin [$db findMaster $scan]
  dict set twin_area $plain [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $twin_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * $frozen_core_sites}]
set core_height [expr {$row_height * $frozen_core_rows}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# macros
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set tap_macro [lindex [macros_by_master fakeregfile_32x46] 0]
set ring_macro [lindex [macros_by_master fakeram7_256x32] 0]
set state_macro [lindex [macros_by_master fakeram7_64x256] 0]
set accumulator_macro [lindex [macros_by_master fakeram7_128x64] 0]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# the macros' M4 pins lie on M4 tracks only if the macro stands on their
# 0.048 um grid from the die's origin, or the router finds no access to them
set pin_track 0.048
proc track_below {y} {
  expr {$::pin_track * floor($y / $::pin_track + 1e-6)}
}
proc track_above {y} {
  expr {$::pin_track * ceil($y / $::pin_track - 1e-6)}
}

# west edge, pins facing east: the ring flush with the top, the tap store a
# fifth of the way up so that the sample port's registers fit below it
lassign [macro_size $ring_macro] ring_width ring_height
place_macro -macro_name [$ring_macro getName] -orientation MY -exact \
  -location [list $core_left [track_below [expr {$core_top - $ring_height}]]]
place_macro -macro_name [$tap_macro getName] -orientation MY -exact \
  -location [list $core_left [track_below [expr {$core_bottom + 0.2 * $core_height}]]]

# east edge, pins facing west: the state macro flush with the top, the
# accumulators flush with the bottom
lassign [macro_size $state_macro] state_width state_height
lassign [macro_size $accumulator_macro] accumulator_width accumulator_height
set state_x [expr {$core_right - $state_width}]
set state_y [track_below [expr {$core_top - $state_height}]]
place_macro -macro_name [$state_macro getName] -orientation R0 -exact \
  -location [list $state_x $state_y]
place_macro -macro_name [$accumulator_macro getName] -orientation R0 -exact \
  -location [list [expr {$core_right - $accumulator_width}] [track_above $core_bottom]]

# the load and store registers of the sequencer stand in front of the state
# macro's pins. nothing else may take that channel.
foreach inst [list $tap_macro $ring_macro $accumulator_macro] {
  set box [$inst getBBox]
  if {[$box xMax] > ($state_x - $state_channel) * $dbu && [$box yMax] > $state_y * $dbu} {
    error "[$inst getName] stands in the channel of the state macro"
  }
}

# rows beside the filter's update logic are kept partly empty, for the cells
# of a later change to the tap writes. the blockage starts clear of the rows'
# end caps, which may not lie under it.
set tap_box [$tap_macro getBBox]
set spare_left [expr {double([$tap_box xMax]) / $dbu + $macro_halo + 0.5}]
create_blockage -max_density 40 -region [list \
  $spare_left [expr {double([$tap_box yMin]) / $dbu}] \
  [expr {$spare_left + 12.0}] [expr {double([$tap_box yMax]) / $dbu}]]

check_macro_placement $macro_halo

# pins
# every port is on the south edge, toward the top's spine: the sample port at
# the west end, below the tap store, the links at the east end, short of the
# accumulators, and the clock at the middle.
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

set middle [expr {$die_width / 2}]
set links_end [expr {$core_right - $accumulator_width - $macro_halo}]
set_io_pin_constraint -pin_names clk_core -region bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names [port_names {sample_data* sample_valid}] \
  -region bottom:[expr {$core_left + 2.0}]-[expr {$core_left + 0.25 * $core_width}]
set_io_pin_constraint -pin_names [port_names {cmd_* dump_*}] \
  -region bottom:[expr {$middle + 4.0}]-$links_end
set_io_pin_constraint -pin_names [port_names {rst_n epoch_tick scan_*}] \
  -region bottom:[expr {$core_left + 0.25 * $core_width + 2.0}]-[expr {$middle - 4.0}]
# three tracks apart, because the top reaches these M5 pins from M6, and
# landings on neighbouring tracks break the M6 end-of-line rules
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*

# pin strip
# the abstract merges every M5 shape near the edge, the pins' own wires
# included, into blockages that cover the pins, and the top's landings then
# break M5 spacing. so the partition keeps its M5 wires off the strip between
# the pins, and the abstract leaves the strip open.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set clearance [ord::microns_to_dbu $pin_clearance]
set pin_spans {}
foreach port [$block getBTerms] {
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5} {
        lappend pin_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set strip_top [expr {[[$block getDieArea] yMin] + [ord::microns_to_dbu $pin_strip]}]
set gap_start [[$block getDieArea] xMin]
set gaps {}
foreach span [lsort -integer -index 0 $pin_spans] {
  lassign $span pin_left pin_right
  if {$pin_left - $clearance > $gap_start} {
    lappend gaps $gap_start [expr {$pin_left - $clearance}]
  }
  set gap_start [expr {$pin_right + $clearance}]
}
lappend gaps $gap_start [[$block getDieArea] xMax]
# a blockage counts as a wire of the layer's least width, since a wide one
# would ask the pins beside it for wide-metal spacing
foreach {left right} $gaps {
  set blockage [odb::dbObstruction_create $block $m5 $left [[$block getDieArea] yMin] $right $strip_top]
  $blockage setEffectiveWidth [$m5 getWidth]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
# rails on M1 and M2, straps on M5 and M6, with M5 straps over the macros to
# reach their M4 pins. the M6 straps are the supply pins for the top.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

check_supplies
save_stage 2_floorplan
