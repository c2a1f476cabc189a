source flow/lib/util.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/extract.tcl

load_built_stage 10_route both

# fillers
# fillers alone, no decaps, which could break spacing to the routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

drt::check_drc -output_file $results/reports/final_drc.rpt
set drc [route_violations $results/reports/final_drc.rpt]
puts "violations: $drc"

# the partition's pin strip blockages guide the router only. they draw no
# metal, but a check of the rules on the database would take them for wires
# beside the pins, so the final database leaves them out.
if {[info exists pin_strip]} {
  set block [ord::get_db_block]
  set strip_top [expr {[[$block getDieArea] yMin] + [ord::microns_to_dbu $pin_strip]}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] <= $strip_top} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}

save_stage 11_final
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $results/final.v

extract_routed $results/11_final.def
read_constraints_again
foreach corner {slow typical fast} {
  puts "$corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps, hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
  report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 1 > $results/reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1 > $results/reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.rpt
record_stage 11_final 0 $drc
