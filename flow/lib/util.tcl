proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::liberty_files {
    read_liberty $lib
  }
  set_dont_use $::dont_use
}

# any warning while the constraints are read, such as a name that matches
# nothing, stops the run. with SS and FF loaded, the FF views of a few XOR
# cells lack an arc group of the SS ones (STA-1122); that one is let pass.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  read_sdc $sdc
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  foreach line [split $messages "\n"] {
    if {[string match -nocase "*warning*" $line] && ![string match "*STA-1122*" $line] && ![scan_pins_tied $line]} {
      error "$sdc: constraints with warnings"
    }
  }
}

# SS, TT and FF in one session, for hold repair and the steps after it
proc read_corner_libraries {} {
  define_corners slow typical fast
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach corner {slow typical fast} liberty {SS TT FF} {
    foreach lib [corner_liberty $liberty] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::dont_use
}

proc load_stage {stage {corners single}} {
  if {$corners eq "both"} {
    read_corner_libraries
  } else {
    read_libraries
  }
  read_db $::results/$stage.odb
  read_constraints $::sdc
  source $::rc_script
  if {[info exists ::layer_rc]} {
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
  check_timing_setup
}

# behind the tree the constraints are read again, so that port budgets count
# from the built tree, and the clocks are propagated
proc load_built_stage {stage {corners single}} {
  set ::clock_tree_built 1
  load_stage $stage $corners
  set_propagated_clock [all_clocks]
}

# the port budgets count from the register nearest the mean clock arrival,
# which is chosen as the constraints are read. once the wires are estimated
# from routes or extracted, they are read again, so that the choice is the
# one that sign-off makes on the extracted layout; chosen before, it stood
# 18 ps later on the top's clk_adc tree and hid hold misses at the sample ports.
proc read_constraints_again {} {
  read_constraints $::sdc
  set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

# a partition's view is written with scan_en free, so it holds the arcs of
# both modes, and a constant on its scan pins at the top can only make the
# top's timing pessimistic. the warning about that (STA-3793) is let pass
# when it names scan pins of blocks alone.
proc scan_pins_tied {line} {
  expr {[regexp {STA-3793\].*: (.*)\.$} $line -> pins] &&
    [llength [lsearch -all -inline -not -regexp [split [string map {", " ","} $pins] ","] {/scan_(en|mode)$}]] == 0}
}

proc check_timing_setup {} {
  utl::redirectStringBegin
  check_setup -verbose
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set remaining {}
  foreach line [split $messages "\n"] {
    if {[scan_pins_tied $line]} {
      continue
    }
    lappend remaining $line
  }
  if {[string trim [join $remaining "\n"]] ne ""} {
    error "check_setup is not clean"
  }
}

proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}

proc macros_by_master {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master"
  }
  return $found
}

# macros lie inside the core on the manufacturing grid, apart from each other
# by their halos.
proc check_macro_placement {halo} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $halo]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners u0 v0 u1 v1
      if {$x0 < $u1 + $halo && $u0 < $x1 + $halo && $y0 < $v1 + $halo && $v0 < $y1 + $halo} {
        error "macros $name and $other overlap or break the halo"
      }
    }
    lappend boxes $name $corners
  }
}

# SLVT may make up at most this share of the cells.
proc check_vt_share {limit} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max(1, $cells)}]
  puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells $share]
  if {$share > $limit} {
    error [format "SLVT share %.1f%% is over %.0f%%" $share $limit]
  }
}

# one line of figures for the placed layout. utilization counts cells and
# macros over the core, taps and end caps left out, as the floorplan check
# does; the free share counts cells over the core less the macros.
proc write_summary {file} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set line [format "%s: cells %d, die %.2f x %.2f um, utilization %.1f%% (cells %.1f%% of the free core), setup WNS %.1f ps (worst slack %.1f), TNS %.1f ps, hold slack %.1f ps, SLVT %.1f%%" \
    [$block getName] $cells [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}] \
    [expr {min(0.0, [sta::worst_slack -max])}] [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $line
  set channel [open $file w]
  puts $channel $line
  close $channel
}

# one line of figures a stage in reports/, gathered into summary.txt in stage
# order. overflow and DRC count are given by the routing stages.
proc record_stage {stage {overflow "-"} {drc "-"}} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set line [format "%-16s %7d %10.1f %9.1f %10.1f %9.1f %9s %6s" $stage $cells $cell_area \
    [expr {min(0.0, [sta::worst_slack -max])}] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    $overflow $drc]
  puts "figures: $line"
  file mkdir $::results/reports/stages
  set channel [open $::results/reports/stages/$stage.txt w]
  puts $channel $line
  close $channel

  set channel [open $::results/reports/summary.txt w]
  puts $channel [format "%-16s %7s %10s %9s %10s %9s %9s %6s" \
    stage cells area_um2 wns_ps tns_ps hold_ps overflow drc]
  foreach file [lsort -dictionary [glob $::results/reports/stages/*.txt]] {
    set input [open $file]
    puts -nonewline $channel [read $input]
    close $input
  }
  close $channel
}

# SRAM clock pins
# the tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers, so their clock pins are taken off the clock net
# before the tree is built and joined to the nearest ungated leaf after it.
proc detach_sram_clocks {masters pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $pins || [$iterm getNet] eq "NULL"} continue
      lappend detached $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
  puts "detached [expr {[llength $detached] / 2}] SRAM clock pins"
  return $detached
}

# the port's net that feeds a net through buffers alone, or nothing where a
# gate stands on the way
proc ungated_clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0 ? [$net getName] : ""}]
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# each pin joins the nearest leaf of its own clock that no gate stands before
proc attach_sram_clocks {detached} {
  set leaves {}
  set joined {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [$clock getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set root [ungated_clock_root $net]
    if {$root eq ""} continue
    dict set leaves [$net getName] [list $net $root {*}[$driver getAvgXY]]
  }
  foreach {iterm original} $detached {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    dict for {name leaf} $leaves {
      lassign $leaf net root found leaf_x leaf_y
      if {$root ne [$original getName]} continue
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no ungated leaf of [$original getName] for [[$iterm getInst] getName]"
    }
    lappend joined $iterm $best
  }

  # a copy of each chosen leaf's buffer, fed from the same net and placed at
  # the pins, drives them, so that the SRAM sees the registers' latency and
  # the leaf keeps its slew
  set block [ord::get_db_block]
  set copies {}
  foreach {iterm leaf} $joined {
    if {![dict exists $copies [$leaf getName]]} {
      set driver [[$leaf getFirstOutput] getInst]
      set index [dict size $copies]
      set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_sram_$index]
      set net [odb::dbNet_create $block clknet_sram_$index]
      $net setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $net
      lassign [$iterm getAvgXY] found x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      dict set copies [$leaf getName] $net
    }
    $iterm connect [dict get $copies [$leaf getName]]
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on a copy of the driver of [$leaf getName]"
  }
}

# violations in a report of the router's checker
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
