# reads a report of the router's check against a routed database, as the eco
# top's stage does, and prints the nets that it names
source flow/lib/util.tcl
source flow/lib/eco.tcl
read_db $::env(VIOLATION_DB)
puts "nets: [join [violation_nets $::env(VIOLATION_REPORT)] {, }]"
