# Detailed placement

source flow/setup.tcl
open_stage $build/3_3_scan_stitch.odb
read_constraints constraints/vtx_engine_func.sdc

# Repair slew, capacitance and setup
# Setup is repaired 15 ps beyond zero, which legalization takes back.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 15 -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -repair_tns 100

# Legalize, then mend the slews that the moves left
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells to the grid
global_connect
check_supplies

# Report timing at the slow corner
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators
report_design_area
report_design_area > $reports/3_place_area.txt

# Count cells by kind and threshold voltage
set block [ord::get_db_block]
set cells 0
set counts {L 0 R 0 SL 0}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set report [open $reports/3_place_cells.txt w]
puts $report [format "cells %d, taps %d" $cells $physical]
dict for {vt count} $counts {
  puts $report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $report
puts [exec cat $reports/3_place_cells.txt]

write_db $build/3_place.odb
