source flow/lib/util.tcl
source flow/$::env(LEVEL)/setup.tcl

source scripts/check_lib.tcl
read_checked_def
set core [$block getCoreArea]

proc um2 {width height} {
  expr {double($width) * $height / $::dbu / $::dbu}
}

# cells by threshold
# taps, end caps and fillers are not counted as cells, and blocks and SRAMs
# take their area off the core
set cells 0
set slvt 0
set cell_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set blocked_area [expr {$blocked_area + [um2 [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + [um2 [$master getWidth] [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# the keep-out's placement blockage is taken off the core too
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set blocked_area [expr {$blocked_area + [um2 [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]}]
}

set free_area [expr {[um2 [$core dx] [$core dy]] - $blocked_area}]
set share [expr {100.0 * $slvt / max(1, $cells)}]
puts [format "cells: %d, %.1f um2" $cells $cell_area]
puts [format "utilization: %.1f%% of %.1f um2 free core" [expr {100.0 * $cell_area / $free_area}] $free_area]
result [expr {$cells > 0}] "cells read from $::env(CHECK_DEF)"
result [expr {$share <= $slvt_limit}] [format "SLVT %d of %d cells, %.1f%%, at most %.0f%%" $slvt $cells $share $slvt_limit]
verdict check_cells
