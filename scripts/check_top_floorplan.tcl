source flow/lib/util.tcl
source flow/isfahan_bb/setup.tcl

source scripts/check_lib.tcl
read_checked_def

set tech [ord::get_db_tech]
set die [$block getDieArea]

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc instances_of {master} {
  lmap inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }
}

# side of the instance on which its signal pins lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set mterm [$iterm getMTerm]
    if {[llength [$mterm getMPins]] == 0} continue
    set pin [$iterm getBBox]
    set gaps [list \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict incr sides $nearest
  }
  if {[dict size $sides] != 1} {
    return mixed
  }
  lindex [dict keys $sides] 0
}

# whether a routed wire has a segment in a box, from its points
proc wire_crosses {wire x0 y0 x1 y1} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    switch [$decoder next] {
      0 - 1 - 2 {
        set last {}
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {$last ne {}} {
          lassign $last u v
          if {max($x, $u) >= $x0 && min($x, $u) <= $x1 && max($y, $v) >= $y0 && min($y, $v) <= $y1} {
            return 1
          }
        }
        set last [list $x $y]
      }
      12 {
        return 0
      }
    }
  }
}

proc wire_top_level {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2 3 6 7}} {
      set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
  return $top
}

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($ratio - 2.0) <= 0.1}] [format "die %.1f x %.1f um, aspect ratio %.2f" [um [$die dx]] [um [$die dy]] $ratio]

# partitions
# north row L2 west and L5/E5a east, R0; south row L1/E1 west and E6 east, MX
set bands {}
foreach inst [instances_of bb_band] {
  regexp {u_band_(\w+)$} [$inst getName] -> band
  dict set bands $band $inst
}
result [expr {[lsort [dict keys $bands]] eq {e6 l1 l2 l5}}] "partitions [lsort [dict keys $bands]]"
if {[dict size $bands] == 4} {
  set l1 [[dict get $bands l1] getBBox]
  set l2 [[dict get $bands l2] getBBox]
  set l5 [[dict get $bands l5] getBBox]
  set e6 [[dict get $bands e6] getBBox]
  result [expr {[$l2 xMax] <= [$l5 xMin] && [$l1 xMax] <= [$e6 xMin] && [$l1 yMax] <= [$l2 yMin] && [$e6 yMax] <= [$l5 yMin]}] \
    "L2 north-west, L5/E5a north-east, L1/E1 south-west, E6 south-east"
  foreach {band orientation facing} {l2 R0 south l5 R0 south l1 MX north e6 MX north} {
    set inst [dict get $bands $band]
    set side [pin_side $inst]
    result [expr {[$inst getOrient] eq $orientation && $side eq $facing}] \
      "u_band_$band [$inst getOrient], ports facing $side, wanted $orientation facing $facing"
  }
  foreach {west east} [list $l2 $l5 $l1 $e6] {
    set channel [um [expr {[$east xMin] - [$west xMax]}]]
    result [expr {$channel <= 12.0}] [format "channel between partitions %.2f um, at most 12" $channel]
  }
  set spine [um [expr {[$l2 yMin] - [$l1 yMax]}]]
  result [expr {$spine >= 20.0 && $spine <= 28.0}] [format "spine %.2f um high, about 24" $spine]
}

# keep-out
# 30 x 25 um centred on the south edge, with no cells, rows, pins or wires on
# any layer, and blocked for placement and on every routing layer
set keepout_x0 [expr {([$die xMin] + [$die xMax]) / 2 - round($keepout_width * $dbu / 2)}]
set keepout_x1 [expr {$keepout_x0 + round($keepout_width * $dbu)}]
set keepout_y0 [$die yMin]
set keepout_y1 [expr {$keepout_y0 + round($keepout_height * $dbu)}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1 && ![$blockage isSoft]} {
    set placement_blocked 1
  }
}
result $placement_blocked "placement blockage over the keep-out"

set routing_layers [lmap layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer
}]
set unblocked {}
foreach layer $routing_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 &&
        [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unblocked [$layer getName]
  }
}
result [expr {[llength $unblocked] == 0}] "routing obstructions over the keep-out on [llength $routing_layers] layers, missing: $unblocked"

set cells {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend cells [$inst getName]
  }
}
result [expr {[llength $cells] == 0}] "no cell in the keep-out, found: [lrange $cells 0 4]"

set rows {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    lappend rows [$row getName]
  }
}
result [expr {[llength $rows] == 0}] "no row in the keep-out, found: [lrange $rows 0 4]"

set wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$keepout]} {
        lappend wires [$net getName]
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_crosses $wire {*}$keepout]} {
    lappend wires [$net getName]
  }
  foreach port [$net getBTerms] {
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box {*}$keepout]} {
          lappend wires [$port getName]
        }
      }
    }
  }
}
result [expr {[llength $wires] == 0}] "no wire or pin in the keep-out on any layer, found: [lsort -unique $wires]"

# ports
set port_box {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  dict set port_box [$port getName] [$port getBBox]
}

proc ports_matching {pattern} {
  lmap name [dict keys $::port_box] {
    if {![regexp $pattern $name]} continue
    set name
  }
}

set off_south {}
set bounds {}
foreach band {0 1 2 3} {
  set xs {}
  foreach name [ports_matching "^sample${band}_"] {
    set box [dict get $port_box $name]
    if {[$box yMin] != [$die yMin]} {
      lappend off_south $name
    }
    lappend xs [$box xMin] [$box xMax]
  }
  lappend bounds [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
result [expr {[llength $off_south] == 0}] "sample ports on the south edge, off it: $off_south"
set ordered [expr {[lsort -integer $bounds] eq $bounds}]
result $ordered "sample ports in band order, west to east"
result [expr {[lindex $bounds 3] < $keepout_x0 && [lindex $bounds 4] > $keepout_x1}] \
  "bands 0 and 1 west of the keep-out, 2 and 3 east of it"

if {[dict size $bands] == 4} {
  set east_edge [[dict get $bands l5] getBBox]
  set misplaced {}
  foreach name [ports_matching {^host_}] {
    set box [dict get $port_box $name]
    if {[$box yMax] != [$die yMax] || [$box xMin] < [$east_edge xMax]} {
      lappend misplaced $name
    }
  }
  result [expr {[llength $misplaced] == 0}] "host link on the north edge over the east wing, apart from: $misplaced"
}

foreach clock {clk_core clk_adc} {
  set box [dict get $port_box $clock]
  set gap [expr {min(abs([$box xMin] - $keepout_x1), abs([$box xMax] - $keepout_x0))}]
  result [expr {[$box yMin] == [$die yMin] && $gap <= 10 * $dbu}] \
    [format "%s on the south edge %.2f um beside the keep-out" $clock [um $gap]]
}

# macros
# The code memories face each other across the code channel in the west wing,
# the LFSR store faces the wing's logic, and the dump buffer stands on the east
# edge facing west.
if {[dict size $bands] == 4} {
  set west_wing [[dict get $bands l1] getBBox]
  set east_wing [[dict get $bands e6] getBBox]
  set code [instances_of fakeram_256x128]
  set columns {}
  foreach inst $code {
    dict lappend columns [pin_side $inst] [$inst getBBox]
  }
  set facing [expr {[llength $code] == 4 && [lsort [dict keys $columns]] eq {east west}}]
  if {$facing} {
    set west_column [tcl::mathfunc::max {*}[lmap box [dict get $columns east] { $box xMax }]]
    set east_column [tcl::mathfunc::min {*}[lmap box [dict get $columns west] { $box xMin }]]
    set facing [expr {$west_column < $east_column && [um [expr {$east_column - $west_column}]] <= 2 * $code_channel}]
  }
  result $facing "four code memories in two columns facing each other across the code channel"
  set wrong {}
  foreach inst [concat $code [instances_of fakeram_256x64]] {
    set box [$inst getBBox]
    set side [pin_side $inst]
    if {[string match $lfsr_pattern [$inst getName]] || $inst in $code} {
      if {[$box xMax] > [$west_wing xMin]} {
        lappend wrong "[$inst getName] outside the west wing"
      }
      if {[string match $lfsr_pattern [$inst getName]] && $side ne "east"} {
        lappend wrong "[$inst getName] facing $side"
      }
    } elseif {[string match $buffer_pattern [$inst getName]]} {
      if {[$box xMin] < [$east_wing xMax] || [$die xMax] - [$box xMax] > $dbu || $side ne "west"} {
        lappend wrong "[$inst getName] not on the east edge facing west"
      }
    }
    if {($side eq "west" && [$box xMin] - [$die xMin] < 10 * $dbu) || ($side eq "east" && [$die xMax] - [$box xMax] < 10 * $dbu)} {
      lappend wrong "[$inst getName] facing the die edge"
    }
  }
  result [expr {[llength $wrong] == 0}] "SRAM sides and orientations, faults: $wrong"

  # FIFO write sides
  set strayed 0
  foreach inst [$block getInsts] {
    if {[string match fifo*.u_fifo_write.* [$inst getName]] && [$inst findITerm SI] ne "NULL" &&
        [[$inst getBBox] yMax] > [$west_wing yMin]} {
      incr strayed
    }
  }
  result [expr {$strayed == 0}] "FIFO write-side registers in the south strip, $strayed outside it"
}

# layers
# signals on M1 to M7, the supply on M7 to M9 above the cells' grid
result [expr {$max_routing_layer eq "M7"}] "signal routing up to $max_routing_layer"
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_top_level $wire] > $top_level} {
    lappend high [$net getName]
  }
  foreach port [$net getBTerms] {
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$port getName]
        }
      }
    }
  }
}
result [expr {[llength $high] == 0}] "no signal wire or pin above M7, found: [lrange $high 0 4]"

set supply_layers {}
set landed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
          dict for {band inst} $bands {
            set partition [$inst getBBox]
            if {[$box xMin] >= [$partition xMin] && [$box xMax] <= [$partition xMax] &&
                [$box yMin] >= [$partition yMin] && [$box yMax] <= [$partition yMax]} {
              dict incr landed "[$net getName] $band"
            }
          }
        }
      } else {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result [expr {[llength [lmap layer {M7 M8 M9} { if {[dict exists $supply_layers $layer]} { set layer } else continue }]] == 3}] \
  "supply straps on M7, M8 and M9, layers used: [lsort [dict keys $supply_layers]]"
result [expr {[dict size $landed] == 8}] "the M7 mesh lands on the M6 supply pins of every partition, on both nets"
set pins_on {}
foreach net {VDD VSS} {
  foreach port [[$block findNet $net] getBTerms] {
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pins_on [[$box getTechLayer] getName] 1
      }
    }
  }
}
result [dict exists $pins_on M9] "supply pins on M9 for the bumps, all on: [lsort [dict keys $pins_on]]"

verdict check_top_floorplan
