# Extraction of the routed database

# Revision B names the database of its own ECO in ROUTE_INPUT.

set flow_corners {slow}
source flow/setup.tcl
set input 5_2_route
if {[info exists ::env(ROUTE_INPUT)]} {
  set input $::env(ROUTE_INPUT)
}
open_stage $build/$input.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$input.spef
