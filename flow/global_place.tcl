# Global placement

source flow/setup.tcl
open_stage $build/3_1_scan.odb
read_constraints constraints/vtx_engine_func.sdc
check_constrained

# Drop the synthesis buffers and buffer the ports
remove_buffers
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# Place for wire length, then buffer the long and wide nets
# Timing-driven placement is left out, because its resizer pass rebuilt the
# scan enable and reset nets of 9,000 loads for over 15 minutes at each
# iteration. Setup is repaired in the next stages instead.
global_placement -density 0.70 -pad_left 1 -pad_right 1

# Give a net one buffer for each square of loads
proc split_net {net size} {
  global split_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set step [expr {round($size * [$block getDbUnitsPerMicron])}]
  set squares {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend squares "[expr {$x / $step}] [expr {$y / $step}]" $iterm
  }
  dict for {square loads} $squares {
    if {[llength $loads] < 2} continue
    set branch [odb::dbNet_create $block "split_net_[incr split_count]"]
    set buffer [odb::dbInst_create $block $master "[$branch getName]_buffer"]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
  }
}

set split_count 0

# Split the wide nets before repair
# repair_design buffers a net of thousands of loads one buffer at a time and
# took over ten minutes on the scan enable alone. Each load is given the
# buffer of its 10 um square, and the buffers are grouped again in squares
# three times larger until one driver has at most 40 loads.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] <= 200} continue
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK wclk rclk}} {
      set clocked 1
      break
    }
  }
  if {$clocked} continue
  set loads [$net getITermCount]
  set size 10.0
  while {[$net getITermCount] > 41} {
    split_net $net $size
    set size [expr {3 * $size}]
  }
  puts "[$net getName]: $loads loads split into squares"
}
global_connect

# Repair slew and capacitance
estimate_parasitics -placement
repair_design

# Report
file mkdir $build/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/3_2_global_setup.txt
report_worst_slack -max
report_tns
report_design_area

write_db $build/3_2_place_global.odb
