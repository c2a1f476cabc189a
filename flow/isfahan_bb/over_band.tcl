source flow/lib/util.tcl
source flow/isfahan_bb/setup.tcl

# the top's wires over the partitions
# The top routes over the partitions through the gaps of their abstract, and
# stays frozen in the eco revision. Every shape of its routed nets over a
# partition instance, on the partition's signal layers and the cuts between
# them, is written in the partition's own frame, one line a shape: layer and
# box in database units. The pin strip is left out, since there the top's
# wires meet the partition's pins, which no ECO moves.
proc band_setting {name} {
  set channel [open flow/bb_band/setup.tcl]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set $name (\\S+)\$" $text -> value]} {
    error "flow/bb_band/setup.tcl sets no $name"
  }
  return $value
}
set band_signal_top_layer [band_setting signal_top_layer]
set band_pin_strip [band_setting pin_strip]

load_built_stage 11_final
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer [[$tech findLayer $band_signal_top_layer] getNumber]
set strip [ord::microns_to_dbu [expr {$band_pin_strip + 0.048}]]

# a box of the top's frame in an instance's frame, from its placed outline
proc to_band_frame {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName] has orientation $orient, which the frame cannot map"
  }
  if {$orient in {MY R180}} {
    lassign [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x0}]] x0 x1
  } else {
    lassign [list [expr {$x0 - [$box xMin]}] [expr {$x1 - [$box xMin]}]] x0 x1
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y0}]] y0 y1
  } else {
    lassign [list [expr {$y0 - [$box yMin]}] [expr {$y1 - [$box yMin]}]] y0 y1
  }
  list $x0 $y0 $x1 $y1
}

set lines {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach inst [macros_by_master bb_band] {
  set outline [$inst getBBox]
  set width [expr {[$outline xMax] - [$outline xMin]}]
  set height [expr {[$outline yMax] - [$outline yMin]}]
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bounds [$wire getBBox]
    if {[$bounds xMax] <= [$outline xMin] || [$bounds xMin] >= [$outline xMax] ||
        [$bounds yMax] <= [$outline yMin] || [$bounds yMin] >= [$outline yMax]} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach item $boxes {
        lassign $item layer x0 y0 x1 y1
        if {[$layer getNumber] > $top_layer} continue
        lassign [to_band_frame $inst $x0 $y0 $x1 $y1] x0 y0 x1 y1
        set x0 [expr {max($x0, 0)}]
        set x1 [expr {min($x1, $width)}]
        set y0 [expr {max($y0, $strip)}]
        set y1 [expr {min($y1, $height)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend lines "[$layer getName] $x0 $y0 $x1 $y1"
        incr count
      }
    }
  }
  puts "top shapes over [$inst getName]: $count"
}
set lines [lsort -unique $lines]
set lines [linsert $lines 0 "frame 0 $strip $width $height"]
puts "top shapes over the partitions, in its frame: [expr {[llength $lines] - 1}]"
set channel [open $results/over_band.txt w]
puts $channel "# the top's wires over bb_band, in its frame: layer and box in database units,"
puts $channel "# after the frame that they are clipped to"
puts $channel [join $lines "\n"]
close $channel
