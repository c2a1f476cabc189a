source flow/lib/util.tcl
source flow/$::env(LEVEL)/setup.tcl

read_libraries
read_db $::env(PLACED_DB)
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $::env(NETLIST_OUT)
