# Floorplan

source flow/setup.tcl

# Load the netlist
foreach file $lef_files {
  read_lef $file
}
read_verilog $build/1_synth.v
link_design $design
read_constraints constraints/vtx_engine_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and memory areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core
# The die is 2:1 with equal margins, and the core holds cells and memories at
# 52% utilization. Solving (2H - 2m)(H - 2m) = A for the die height H gives
# the core. Its height is rounded to a multiple of 8 rows (2.16 um, 45 M4
# pitches), so that the 128x64 memories stand flush with the north edge with
# their pins on the M4 tracks, and its width to whole sites.
set utilization 0.52
set margin 2.16
set row_height 0.270
set row_group [expr {8 * $row_height}]
set site_width 0.054
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(6.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_group) * $row_group}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_width [expr {round((2.0 * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
puts [format "cells %.1f um2, memories %.1f um2" $cell_area $macro_area]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Create rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_flow_settings

# Give each tie load its own tie cell
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]

write_db $build/2_1_floorplan.odb
