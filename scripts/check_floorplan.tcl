source flow/lib/util.tcl
source flow/$::env(LEVEL)/setup.tcl

source scripts/check_lib.tcl
read_checked_def

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set measured [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($measured - 100.0 * $utilization) <= 3.0}] \
  [format "utilization %.1f%%, target %.0f%% within 3 points" $measured [expr {100.0 * $utilization}]]
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($ratio - $aspect_ratio) <= 0.05}] [format "aspect ratio %.2f" $ratio]

# taps
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y [expr {$x + [[$inst getMaster] getWidth] / 2}]
  }
}
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set center [expr {$x + [$master getWidth] / 2}]
  set nearest inf
  if {[dict exists $taps $y]} {
    foreach tap [dict get $taps $y] {
      set nearest [expr {min($nearest, abs($tap - $center))}]
    }
  }
  if {$nearest > $tap_distance * $dbu} {
    incr far
  }
}
result [expr {$far == 0}] "$far cells farther than $tap_distance um from a tap in their row"

# pins
set pin_box {}
set off_edge {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set box [$port getBBox]
  dict set pin_box [$port getName] $box
  if {[$box yMin] != [$die yMin]} {
    lappend off_edge [$port getName]
  }
}
result [expr {[llength $off_edge] == 0}] "[dict size $pin_box] ports on the south edge, off it: $off_edge"
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clock_x [expr {([[dict get $pin_box clk_core] xMin] + [[dict get $pin_box clk_core] xMax]) / 2.0}]
result [expr {abs($clock_x - $middle) <= 2.0 * $dbu}] [format "clk_core at %.2f um, middle %.2f um" [um $clock_x] [um $middle]]
set west_end [expr {[$die xMin] + [$die dx] / 3.0}]
set east_start [expr {[$die xMin] + [$die dx] / 2.0}]
set misplaced {}
dict for {name box} $pin_box {
  if {[string match sample_* $name] && [$box xMax] > $west_end} {
    lappend misplaced $name
  }
  if {[regexp {^(cmd|dump)_} $name] && [$box xMin] < $east_start} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] "sample port at the west end, links at the east end, apart from: $misplaced"
foreach port [$block getBTerms] {
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      set top [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
      if {$layer > $top} {
        result 0 "port [$port getName] has a shape above $max_routing_layer"
      }
    }
  }
}

# routing layers
result [expr {$max_routing_layer eq "M6" && $min_routing_layer in {M1 M2}}] \
  "routing layers $min_routing_layer to $max_routing_layer, M1 for cell pins and rails"
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 6} {
        result 0 "supply [$net getName] has a wire above M6"
        break
      }
    }
  }
}

# macros
proc macro {master} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  result 0 "no instance of $master"
  return ""
}
foreach {master orient edge} {
  fakeregfile_32x46 MY west
  fakeram7_256x32 MY west
  fakeram7_64x256 R0 east
  fakeram7_128x64 R0 east
} {
  set inst [macro $master]
  if {$inst eq ""} continue
  set box [$inst getBBox]
  set flush [expr {$edge eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  result [expr {[$inst getOrient] eq $orient && $flush}] \
    "$master [$inst getOrient] on the $edge edge, wanted $orient"
}

set state [macro fakeram7_64x256]
if {$state ne ""} {
  set box [$state getBBox]
  set channel [list [expr {[$box xMin] - $state_channel * $dbu}] [$box yMin] [$box xMin] [$box yMax]]
  set clear 1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $inst eq $state} continue
    set other [$inst getBBox]
    if {[$other xMax] > [lindex $channel 0] && [$other xMin] < [lindex $channel 2] &&
        [$other yMax] > [lindex $channel 1] && [$other yMin] < [lindex $channel 3]} {
      set clear 0
    }
  }
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft] &&
        [$other xMax] > [lindex $channel 0] && [$other xMin] < [lindex $channel 2] &&
        [$other yMax] > [lindex $channel 1] && [$other yMin] < [lindex $channel 3]} {
      set clear 0
    }
  }
  result $clear "a channel of $state_channel um in front of the state macro's pins"
}

# scan chains
proc loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set outputs [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else { continue } }]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[llength $outputs] == 1 && [[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] == 4} {
      lappend found {*}[loads [[lindex $outputs 0] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[llength [$inst getITerms]] != 4} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [reaches_port [$term getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set seen {}
set lengths {}
set chains [concat {*}[dict values $scan_domains]]
foreach chain $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    result 0 "no port scan_in\[$chain\]"
    continue
  }
  set length 0
  set next [loads [$port getNet]]
  set last ""
  while {[llength $next] == 1} {
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      result 0 "chain $chain loops at [$flop getName]"
      break
    }
    dict set seen [$flop getName] $chain
    incr length
    set last $flop
    set next [loads [[$flop findITerm QN] getNet]]
  }
  set ends [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]}]
  result [expr {$ends && [llength $next] == 0}] "chain $chain: $length registers from scan_in\[$chain\] to scan_out\[$chain\]"
  if {$last ne "" && [string match $scan_last_avoid [$last getName]]} {
    result 0 "chain $chain ends on a synchronizer's first stage"
  }
  lappend lengths $length
}
result [expr {[dict size $seen] == $scan_flops && $scan_flops > 0}] \
  "[dict size $seen] of $scan_flops scan registers on [llength $chains] chains"
if {[llength $lengths]} {
  result [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths $lengths"
}
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se ne "NULL" && [$se getNet] eq "NULL"} {
    result 0 "[$inst getName] has no scan enable"
  }
}

verdict check_floorplan
