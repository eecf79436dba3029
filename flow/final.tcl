# Final database and reports

set flow_corners {slow fast}
source flow/setup.tcl
source flow/report.tcl
open_stage $build/5_route.odb

# Write the database and the DEF before extraction
# Extraction drops the router's patches from the database it works on.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/6_final.v

# Extract and time both corners
# The kit has one set of extraction rules, read for each corner.
set ::clock_tree_built 1
read_constraints constraints/vtx_engine_func.sdc
read_constraints constraints/vtx_engine_flow.sdc
if {[info exists ::env(REVISION_SDC)]} {
  read_constraints $::env(REVISION_SDC)
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
