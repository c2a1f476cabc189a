source flow/$::env(LEVEL)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# cut resistances per cut, in ohms, which the technology LEF leaves out
set tech [ord::get_db_tech]
foreach {layer resistance} $cut_resistance {
  [$tech findLayer $layer] setResistance $resistance
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
