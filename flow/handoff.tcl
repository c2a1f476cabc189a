source flow/lib/util.tcl
source flow/$::env(LEVEL)/setup.tcl

# the revision's routed database stands in for the level's own
set database $::env(HANDOFF_DB)
set results [file dirname $database]
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
set view ${design}_[string tolower $corner]
load_built_stage [file rootname [file tail $database]]

# parasitics
# a corner session extracts them, and a mode session reads the SS ones back
# A level that extracts its routed layout as sign-off does hands off that
# extraction, which its final stage wrote beside the database.
if {$::env(HANDOFF_VIEW) eq "corner"} {
  if {[info exists signoff_extraction] && $signoff_extraction} {
    file copy -force [file rootname $database].spef $out/$view.spef
  } else {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/$view.spef
  }
}
read_spef $out/$view.spef
read_constraints_again
puts "$view: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# timing model of the top, from the constraints without drivers
if {$::env(HANDOFF_VIEW) eq "corner" && $design eq "isfahan_bb"} {
  write_timing_model -library_name $view -cell_name $design $out/$view.lib
}

# constraints of the mode as read, with the port budgets at their reference pins
if {$::env(HANDOFF_VIEW) eq "mode"} {
  set mode $::env(MODE)
  write_sdc -digits 4 $out/${design}_$mode.sdc
  if {$mode eq "func"} {
    write_verilog -include_pwr_gnd $out/${design}_power.v
    if {$design eq "isfahan_bb"} {
      write_abstract_lef $out/$design.lef
    }
  }
}
