source flow/lib/util.tcl
source flow/isfahan_bb/setup.tcl
source flow/lib/extract.tcl

# the frozen top is timed on its extracted wires with the eco revision's
# partition views, which the make rule passes in place of the base ones
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results/reports
load_built_stage 11_final both
extract_routed $eco_results/11_final.def 1
read_constraints_again

foreach corner {slow typical fast} {
  puts "$corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps, hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
  report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 1 > $eco_results/reports/eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1 > $eco_results/reports/eco_hold_$corner.rpt
}
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  error "the top misses timing with the ECO partition"
}
