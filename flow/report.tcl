# Stage reports

# Write the worst paths and slack of both corners, and count the cells
proc report_stage {stage} {
  global build
  set reports $build/reports
  file mkdir $reports
  set summary [open $reports/${stage}_summary.txt w]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    report_checks -scenes $name -path_delay max -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_$name.txt
    report_checks -scenes $name -path_delay min -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_$name.txt
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
    puts $summary [format "%-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" \
      $name $setup $setup_tns $hold $hold_tns]
  }
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set counts {L 0 R 0 SL 0}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  puts $summary [format "cells %d, area %.1f um2, hold buffers %d (%.1f um2)" $cells $area $hold_cells $hold_area]
  dict for {vt count} $counts {
    puts $summary [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  close $summary
  report_hold_on_setup_paths $reports/${stage}_hold_on_setup.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  puts [exec cat $reports/${stage}_summary.txt]
  puts [exec head -c 3000 $reports/${stage}_electrical.txt]
}

# List the hold cells that sit on a failing setup path
proc report_hold_on_setup_paths {file_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set slack [get_property [sta::find_pin "[$inst getName]/Y"] slack_max]
    if {$slack < 0.0} {
      lappend found [list $slack [$inst getName] [[$inst getMaster] getName]]
    }
  }
  set report [open $file_name w]
  puts $report "[llength $found] hold cells on failing setup paths"
  foreach entry [lsort -real -index 0 $found] {
    puts $report [format "%8.1f %s %s" {*}$entry]
  }
  close $report
  puts "[llength $found] hold cells on failing setup paths"
}
