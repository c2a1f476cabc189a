source flow/lib/util.tcl
source flow/$::env(LEVEL)/setup.tcl

# the views are timed on the routed and extracted partition, from the SDC
# without drivers (TIMING_VIEW), one corner a session, so that no driver or
# other corner leaks into the arcs.
load_built_stage 11_final
extract_parasitics -for_timing -ext_model_file $rcx_rules

# the abstract keeps the shapes of each layer, merged, rather than blocking
# whole layers, so that the top can route between the M6 supply straps
if {$corner eq "SS"} {
  write_abstract_lef $results/$design.lef

  # cuts along the pin edge
  # The abstract holds no cut layers, so the top's router would land a via
  # on a pin beside one of the partition's own and break the cut spacing.
  # Every cut of the partition's wires in the strip, and one M4 track
  # beyond it, is kept as a blockage of its cut layer.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {[[$block getDieArea] yMin] + [ord::microns_to_dbu [expr {$pin_strip + 0.048}]]}]
  set cuts {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] || [$shape yMin] >= $reach} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} continue
        dict lappend cuts [$layer getName] [format "      RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double($x + [$box xMin]) / $dbu}] [expr {double($y + [$box yMin]) / $dbu}] \
          [expr {double($x + [$box xMax]) / $dbu}] [expr {double($y + [$box yMax]) / $dbu}]]
      }
    }
  }
  dict for {layer rects} $cuts {
    puts "cut blockages along the pin edge: [llength [lsort -unique $rects]] on $layer"
  }

  # the merged M5 blockages reach over the pins, whose strip holds no other
  # wire of the partition (see the floorplan), so they are cut back to its top
  set strip [format %.3f $pin_strip]
  set channel [open $results/$design.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set in_blockage 0
  set layer ""
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_blockage 1
    }
    if {$in_blockage && [regexp {^\s*END\s*$} $line]} {
      dict for {cut_layer rects} $cuts {
        lappend kept "    LAYER $cut_layer ;" {*}[lsort -unique $rects]
      }
      set in_blockage 0
    }
    if {$in_blockage && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    }
    if {$in_blockage && $layer eq "M5" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
      if {$y1 <= $strip} {
        continue
      }
      if {$y0 < $strip} {
        set line "$head$x0 $strip $x1 $y1$tail"
      }
    }
    lappend kept $line
  }
  set channel [open $results/$design.lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
set view ${design}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design $results/$view.lib
