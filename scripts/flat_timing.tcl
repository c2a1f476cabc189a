# timing across the hierarchy at one corner: the top's routed netlist with
# the partition's routed netlist in each of its four places, every level's
# extracted parasitics, and the top's functional constraints
package require json

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set report $::env(FLAT_REPORT)
set partitions {u_band_l1 u_band_l2 u_band_l5 u_band_e6}
source scripts/check_lib.tcl

foreach name {TOP_NETLIST BAND_NETLIST TOP_SPEF BAND_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL $name $::env($name) cannot be read"
    exit 1
  }
}

# libraries
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $file
  }
}
foreach macro {fakeregfile_32x46 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(BAND_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design isfahan_bb

read_spef $::env(TOP_SPEF)
foreach inst $partitions {
  read_spef -path $inst $::env(BAND_SPEF)
}

# the top's constraints, with the port budgets counted from the built trees,
# and the partition's derate of its typical-only SRAMs
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeram7_256x32 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeram7_256x32 */fakeram7_64x256 */fakeram7_128x64}]
set_propagated_clock [all_clocks]

# worst slack by where a path starts and ends, and the registers at both
# ends of each path that crosses a partition's edge
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  foreach inst $::partitions {
    if {[string match $inst/* $name]} {
      return $inst
    }
  }
  return top
}

# the clock pin of the register that a path starts or ends at. ports and
# SRAMs are left out, as in the sign-off command's port skew.
set register_clock_pins [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

proc register_clock_pin {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
    return ""
  }
  set name [get_full_name $cell]
  if {![dict exists $::register_clock_pins $name]} {
    return ""
  }
  dict get $::register_clock_pins $name
}

set check [expr {$corner eq "FF" ? "min" : "max"}]
set worst [dict create]
set ends [dict create]
set count 0
foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [place_of $start]
  set to [place_of $end]
  set slack [get_property $path slack]
  set key "[expr {$from in {top port} ? $from : "partition"}] to [expr {$to in {top port} ? $to : "partition"}]"
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  if {$from ne $to && "port" ni [list $from $to]} {
    foreach pin [list $start $end] place [list $from $to] side {launch capture} {
      set clock_pin [register_clock_pin $pin]
      if {$clock_pin ne ""} {
        dict set ends "$place $side" [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  incr count
}
if {$count == 0} {
  puts "FAIL no timing path found"
  exit 1
}
set kind [expr {$check eq "max" ? "setup" : "hold"}]

# clock arrival at those registers against the mean arrival over all clk_core
# registers
proc stats {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]
}

set all [stats [get_pins -of_objects [all_registers -edge_triggered -clock clk_core] -filter "is_clock"]]
set mean [lindex $all 3]
set lines {}
lappend lines [format "%-34s %6s %8s %8s %8s" "clk_core registers" count "min ps" "max ps" "mean ps"]
lappend lines [format "%-34s %6d %8.1f %8.1f %8.1f" "all" {*}$all]
set spread 0.0
foreach key [lsort [dict keys $ends]] {
  set figures [stats [dict values [dict get $ends $key]]]
  lappend lines [format "%-34s %6d %8.1f %8.1f %8.1f" "$key, crossing paths" {*}$figures]
  if {[lindex $figures 0] > 0} {
    set spread [expr {max($spread, abs([lindex $figures 1] - $mean), abs([lindex $figures 2] - $mean))}]
  }
}
if {[dict size $ends] == 0} {
  puts "FAIL no path crosses a partition's edge"
  exit 1
}

set channel [open $report w]
puts $channel "flat timing at $corner, $kind, $count endpoints"
dict for {key slack} $worst {
  puts $channel [format "worst %s slack %-24s %8.1f ps" $kind $key $slack]
}
puts $channel ""
puts $channel [join $lines "\n"]
puts $channel [format "largest distance of a port register's clock from the mean: %.1f ps" $spread]
close $channel
report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
puts [exec cat $report]

# a port's budget counts from its own level's mean clock arrival, which the
# flat mean over both levels' registers is not, so port paths are shown and
# judged at each level, and the verdict is on register paths
set least inf
dict for {key slack} $worst {
  if {![string match *port* $key]} {
    set least [expr {min($least, $slack)}]
  }
}
result [expr {$least != inf && $least >= 0}] [format "flat %s slack between registers at %s %.1f ps" $kind $corner $least]
result [expr {$spread <= $::env(PORT_SKEW_PS)}] \
  [format "port registers within %.1f ps of the mean clock arrival, limit %s ps" $spread $::env(PORT_SKEW_PS)]
verdict flat_timing
