# parasitics of the routed layout
# With signoff_extraction set, the layout is written as DEF and extracted by
# OpenROAD's extractor in a session of its own, and its SPEF is read for every
# corner. The router's own extraction read the top's clock trees 3 to 7 ps
# faster than that extractor, which sign-off runs, and hid hold misses.
proc extract_routed {def {write 0}} {
  if {![info exists ::signoff_extraction] || !$::signoff_extraction} {
    extract_parasitics -for_timing -ext_model_file $::rcx_rules
    return
  }
  if {$write} {
    write_def $def
  }
  set spef [file rootname $def].spef
  file delete $spef
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec $openroad -exit -no_splash -threads 1 flow/extract.tcl >& [file rootname $def]_extract.log
  if {![file exists $spef]} {
    error "no SPEF from the extraction of $def"
  }
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
