source flow/lib/util.tcl
source flow/$::env(LEVEL)/setup.tcl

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

save_stage 11_final
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $results/final.v

extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints_again
foreach corner {slow typical fast} {
  puts "$corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps, hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
  report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 1 > $results/reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1 > $results/reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.rpt
record_stage 11_final 0 $drc
