# ASAP7's scan flops have SE and SI beside the plain flop's pins, so each
# register is made again under its own name with the scan twin as master, and
# joins the placement group of the register it replaces.
# until the chains are stitched, SI takes the register's own D net, so that
# no input floats and every endpoint stays timed.
proc swap_scan_flops {twins enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $twins [$master getName]]} {
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        error "[$inst getName]: no scan twin for [$master getName]"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins [$master getName]]] $name]
    if {$group ne "NULL"} {
      $group addInst $twin
    }
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable
    if {[dict exists $nets D]} {
      [$twin findITerm SI] connect [dict get $nets D]
    }
    incr swapped
  }
  puts "scan: $swapped registers swapped"
}

proc remove_unloaded_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  odb::dbNet_destroy $net
  if {![info exists driver]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_unloaded_driver $input
  }
}

# chains follow the placement: the core is cut into two strips per chain,
# walked up one strip and down the next, and the walk is cut into equal
# chains, numbered as given. each chain so starts and ends near the south
# edge. QN feeds the next SI, so every stage inverts.
# Where scan_strip_width is set, the strips are cut narrower, to an even
# number near that width, because each step of the walk crosses its strip
# and wide strips lay long horizontal wires through dense rows.
proc stitch_scan_chains {chains flops avoid_last} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count [llength $chains]
  set strips [expr {2 * $count}]
  if {[info exists ::scan_strip_width]} {
    set narrow [expr {int(round([ord::dbu_to_microns [$core dx]] / $::scan_strip_width))}]
    set strips [expr {max($strips, $narrow + $narrow % 2)}]
  }
  set strip_width [expr {double([$core dx]) / $strips}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {min($strips - 1, int(($x - [$core xMin]) / $strip_width))}]
    set height [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $height [$inst getName] $inst]
  }
  set walk {}
  foreach key [lsort -command compare_walk $keyed] {
    lappend walk [lindex $key 3]
  }

  set total [llength $walk]
  set start 0
  foreach chain $chains index [lsearch -all $chains *] {
    set length [expr {$total / $count + ($index < $total % $count)}]
    set flops [lrange $walk $start [expr {$start + $length - 1}]]
    incr start $length

    # a chain never ends on a synchronizer's first stage, whose output may be
    # metastable: the nearest other register takes its place at the end.
    if {[string match $avoid_last [[lindex $flops end] getName]]} {
      set other [expr {$length - 2}]
      while {$other >= 0 && [string match $avoid_last [[lindex $flops $other] getName]]} {
        incr other -1
      }
      if {$other < 0} {
        error "chain $chain holds only registers that may not end it"
      }
      set last [lindex $flops end]
      lset flops end [lindex $flops $other]
      lset flops $other $last
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      }
      set previous [$qn getNet]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    remove_unloaded_driver $old
    $port connect $previous
    puts "scan: chain $chain has $length registers, last [[lindex $flops end] getName]"
  }
}

proc compare_walk {a b} {
  foreach index {0 1} {
    set order [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$order != 0} {
      return [expr {$order < 0 ? -1 : 1}]
    }
  }
  string compare [lindex $a 2] [lindex $b 2]
}
