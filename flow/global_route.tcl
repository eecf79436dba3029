# Global route

set flow_corners {slow fast}
source flow/setup.tcl
source flow/report.tcl
open_stage $build/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/vtx_engine_func.sdc
read_constraints constraints/vtx_engine_flow.sdc
set reports $build/reports
file mkdir $reports

# Rename the scan port buffers
# Their names hold brackets outside an escape, which the parasitics writer
# escapes and its reader then fails to find, leaving their nets unannotated.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^scan_(in|out)\[([0-9]+)\]_buffer$} [$inst getName] -> direction bit]} {
    $inst rename scan_${direction}_${bit}_buffer
  }
}

# Route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on the routed estimate
# Repair runs between incremental routes, which wrap only the legalization.
# Run inside the incremental window, setup repair stopped after 20 minutes
# with GRT-0228, an edge usage past its counter.
proc route_changes {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
}

# Slew and capacitance keep a margin for the estimate's error, which left
# 155 pins over the limit after extraction in the first pass.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
route_changes $reports/5_1_congestion_design.rpt

# Repair hold on the routed estimate
# Setup is not repaired here. At 111,000 cells setup repair on the routed
# estimate ran 25 minutes without finishing its first pass, so setup is left
# to the repair on the extracted routes. Hold repair keeps 20 ps of setup.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 20
route_changes $reports/5_1_congestion_timing.rpt
check_placement -verbose

# Connect the new cells to the grid
global_connect
check_supplies

estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $build/5_1_grt.odb
