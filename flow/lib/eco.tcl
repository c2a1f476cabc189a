# a flat gate netlist as arrays in namespace netlist: the master of each
# instance, the net on each pin (bus pins bit by bit, as the database names
# them), the driver of each net and the direction of each port
namespace eval netlist {
  variable master
  variable pin
  variable pins
  variable driver
  variable port
}

proc netlist_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# netlist names are written with escaped brackets in the database, but for
# port bits
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc netlist_inst_name {name} {
  string map {\\[ [ \\] ]} $name
}

proc read_gate_netlist {path} {
  array unset netlist::master
  array unset netlist::pin
  array unset netlist::pins
  array unset netlist::driver
  array unset netlist::port
  set db [ord::get_db]
  set channel [open $path]
  set inst ""
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} $line -> direction high low names]} {
      foreach name [split $names ,] {
        set name [netlist_name $name]
        if {$high eq ""} {
          set netlist::port($name) $direction
          continue
        }
        for {set bit $low} {$bit <= $high} {incr bit} {
          set netlist::port($name\[$bit\]) $direction
        }
      }
    } elseif {[regexp {^  (\S+) (\\\S+|\S+)\s+\($} $line -> cell name]} {
      set inst [netlist_name $name]
      set netlist::master($inst) $cell
      set netlist::pins($inst) {}
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "$path: no master $cell for $inst"
      }
    } elseif {$inst ne "" && [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> name value]} {
      set value [string trim $value]
      if {[string match "\{*" $value]} {
        set bits [lmap net [split [string trim $value "{} "] ,] { netlist_name $net }]
        set names {}
        for {set bit [expr {[llength $bits] - 1}]} {$bit >= 0} {incr bit -1} {
          lappend names $name\[$bit\]
        }
      } else {
        set bits [list [netlist_name $value]]
        set names [list $name]
      }
      foreach name $names net $bits {
        set netlist::pin($inst,$name) $net
        lappend netlist::pins($inst) $name
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
          error "$path: $cell has no pin $name"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          set netlist::driver($net) [list $inst $name]
        }
      }
    } elseif {[regexp {^\s*\);} $line]} {
      set inst ""
    }
  }
  close $channel
  foreach name [array names netlist::port] {
    if {$netlist::port($name) eq "input"} {
      set netlist::driver($name) [list "" $name]
    }
  }
  puts "netlist $path: [array size netlist::master] instances"
}

proc logic_master {master} {
  expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"}
}

# the netlist cells that feed a pin, back to registers, blocks, clock gates
# and ports. the result is the cells and, for each net at the cone's edge,
# where it comes from (an instance and its pin, or a port).
proc netlist_cone {inst name} {
  set db [ord::get_db]
  set cells {}
  set boundary {}
  set seen {}
  set work [list $netlist::pin($inst,$name)]
  while {[llength $work]} {
    set work [lassign $work net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![info exists netlist::driver($net)]} {
      error "net $net of the netlist has no driver"
    }
    lassign $netlist::driver($net) source pin
    if {$source eq "" || ![logic_master [$db findMaster $netlist::master($source)]]} {
      dict set boundary $net [list $source $pin]
      continue
    }
    lappend cells $source
    foreach input $netlist::pins($source) {
      if {$input ne $pin && [[[$db findMaster $netlist::master($source)] findMTerm $input] getIoType] eq "INPUT"} {
        lappend work $netlist::pin($source,$input)
      }
    }
  }
  list [lsort -unique $cells] $boundary
}

# cells of the database whose outputs all drive nothing are removed, from a
# net back through the logic, but registers, blocks and clock gates stay.
# nets that lose a load but keep others are listed in trimmed.
proc sweep_dead_logic {net removed_name trimmed_name} {
  upvar $removed_name removed $trimmed_name trimmed
  if {$net eq "NULL"} return
  if {[llength [$net getBTerms]] > 0} {
    lappend trimmed [$net getName]
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend trimmed [$net getName]
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {![logic_master [$driver getMaster]]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    foreach input $inputs {
      sweep_dead_logic $input removed trimmed
    }
  }
}

# scan chains of the database, each from scan_in[N] to scan_out[N] through
# the registers' SI to QN, and buffers and inverters between them. a chain
# that forks or ends early stops the run.
proc scan_targets {net} {
  set found {}
  set work [list $net]
  set seen {}
  while {[llength $work]} {
    set work [lassign $work net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend work $output
        }
      }
    }
  }
  return $found
}

proc trace_scan_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set found [scan_targets $net]
    if {[llength $found] != 1} {
      error "scan chain $chain forks or ends after [llength $flops] registers"
    }
    lassign [lindex $found 0] kind what
    if {$kind eq "port"} {
      if {[$what getName] ne "scan_out\[$chain\]"} {
        error "scan chain $chain reaches [$what getName]"
      }
      return $flops
    }
    lappend flops $what
    set net [[$what findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan chain $chain is open after [$what getName]"
    }
  }
}

# new cells start at the mean of the pins they join that are placed already,
# those joined to new cells alone a round later
proc place_near_pins {insts} {
  set waiting $insts
  for {set round 0} {$round < 8 && [llength $waiting]} {incr round} {
    set left {}
    set placed {}
    foreach inst $waiting {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
          lassign [$other getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0} {
        lappend left $inst
        continue
      }
      lappend placed $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    foreach {inst x y} $placed {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set waiting $left
  }
  if {[llength $waiting]} {
    error "no placed neighbour for [[lindex $waiting 0] getName]"
  }
}

# the new cells are legalized with every other cell locked, so that only
# they move
proc legalize_new_cells {added} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# outline, rows and pins, to be compared before and after the change
proc frozen_shapes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set shapes [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
    core [$core xMin] [$core yMin] [$core xMax] [$core yMax] rows [llength [$block getRows]]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# each cell but the fillers, with its master, place and orientation
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# cells added, removed, resized and moved since the base, as counts and a
# line for each change
proc cell_changes {base} {
  set counts {added 0 removed 0 resized 0 moved 0}
  set lines {}
  set now [cell_places]
  dict for {name cell} $now {
    if {![dict exists $base $name]} {
      dict incr counts added
      lappend lines "added $name [lindex $cell 0]"
      continue
    }
    set old [dict get $base $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
      dict incr counts resized
      lappend lines "resized $name [lindex $old 0] [lindex $cell 0]"
    }
    if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
      dict incr counts moved
      lappend lines "moved $name [lrange $old 1 end] [lrange $cell 1 end]"
    }
  }
  dict for {name cell} $base {
    if {![dict exists $now $name]} {
      dict incr counts removed
      lappend lines "removed $name [lindex $cell 0]"
    }
  }
  list $counts $lines
}

proc check_change_limits {counts max_added max_moved} {
  set added [dict get $counts added]
  set moved [dict get $counts moved]
  puts "cells added $added (at most $max_added), moved $moved (at most $max_moved)"
  if {$added > $max_added || $moved > $max_moved} {
    error "the change adds $added cells and moves $moved, over $max_added and $max_moved"
  }
}

# length, segment count and box of each routed net's wire, to find the nets
# whose routes changed
proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set signatures [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $signatures
}

# the router's own check of the whole database; a report that is not
# written fails, since no report would read as no violation
proc check_routes {report} {
  file delete $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    error "the router's check wrote no $report"
  }
  set count [route_violations $report]
  puts "violations: $count ($report)"
  return $count
}

# the nets whose wires differ from the base's signatures, or that only one
# side has
proc rerouted_nets {base} {
  set now [wire_signatures]
  set changed {}
  foreach name [lsort -unique [concat [dict keys $base] [dict keys $now]]] {
    if {![dict exists $base $name] || ![dict exists $now $name] || [dict get $base $name] ne [dict get $now $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# the wires of every net whose pins changed are taken up and routed again
proc destroy_wires {nets} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# A pin without access (DRT-1231) can stop the detailed route on a net that
# was not touched. That net's wires are taken up too, and the route runs
# again, twice at most.
proc reroute {nets report} {
  destroy_wires $nets
  global_route -end_incremental
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      detailed_route -output_drc $report \
        -bottom_routing_layer $::min_routing_layer -top_routing_layer $::signal_top_layer \
        -droute_end_iter $::route_iterations -verbose 1
    } message]
    if {!$failed} {
      return
    }
    set stuck [lmap {match name} [regexp -all -inline {net (\S+)} $message] { set name }]
    if {$attempt > 2 || ![string match *DRT-1231* $message] || [llength $stuck] == 0} {
      error $message
    }
    puts "route stopped on [join $stuck {, }], routed again"
    global_route -start_incremental
    destroy_wires $stuck
    global_route -end_incremental
  }
}
