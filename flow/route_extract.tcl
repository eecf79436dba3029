# Extraction of the routed database

set flow_corners {slow}
source flow/setup.tcl
open_stage $build/5_2_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
