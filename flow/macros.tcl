# Memory placement

source flow/setup.tcl
open_stage $build/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# Find the memories by master and path
set lane_memories {}
set weight_memories {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      if {![regexp {^lane\[(\d+)\]\.} $name -> lane]} {
        error "lane memory $name is not under a lane"
      }
      dict set lane_memories $lane $inst
    }
    fakeregfile_128x64 {
      if {![regexp {bank\[(\d+)\]\.word\[(\d+)\]\.} $name -> bank word]} {
        error "weight memory $name has no bank and word"
      }
      dict set weight_memories [expr {4 * $bank + $word}] $inst
    }
  }
}
if {[dict size $lane_memories] != 8 || [dict size $weight_memories] != 8} {
  error "expected 8 lane and 8 weight memories, found [dict size $lane_memories] and [dict size $weight_memories]"
}

# Order each edge by the data flow
# Buffer 0 of the weights sits between lanes 0-1 and 2-3 on the north edge,
# buffer 1 between lanes 4-5 and 6-7 on the south edge.
set rows [list \
  north [list [dict get $lane_memories 0] [dict get $lane_memories 1] \
    [dict get $weight_memories 0] [dict get $weight_memories 1] \
    [dict get $weight_memories 2] [dict get $weight_memories 3] \
    [dict get $lane_memories 2] [dict get $lane_memories 3]] \
  south [list [dict get $lane_memories 4] [dict get $lane_memories 5] \
    [dict get $weight_memories 4] [dict get $weight_memories 5] \
    [dict get $weight_memories 6] [dict get $weight_memories 7] \
    [dict get $lane_memories 6] [dict get $lane_memories 7]]]

# Share the width between seven equal channels
# The outer memories stand in the corners. Every channel keeps rows at least
# 14 um long between the halos, so that each row segment gets its taps.
set halo 2.16
set site_width 0.054
set memory_width 0
foreach inst [dict get $rows north] {
  incr memory_width [[$inst getMaster] getWidth]
}
set memory_width [expr {double($memory_width) / $dbu}]
set channel [expr {floor(($core_right - $core_left - $memory_width) / 7.0 / $site_width) * $site_width}]
if {$channel - 2.0 * $halo < 14.0} {
  error [format "channels of %.2f um leave rows shorter than 14 um beside the memories" $channel]
}
puts [format "memory channels %.3f um, rows %.3f um between halos" $channel [expr {$channel - 2.0 * $halo}]]

# Place each row, pins toward the middle of the die
# The pins are on the west edge in R0, so memories west of the middle are
# mirrored. place_macro puts the M4 pins on their tracks, which leaves the
# 64x64 memories of the north row 0.032 um below the edge, less than a row.
set m4_pitch 0.048
foreach {edge memories} $rows {
  set x $core_left
  foreach inst $memories {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[llength $memories] == [lsearch $memories $inst] + 1} {
      set x [expr {$core_right - $width}]
    }
    set orient [expr {$x + $width / 2.0 < $core_middle ? "MY" : "R0"}]
    set y [expr {$edge eq "north" ? $core_top - $height : $core_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    # Step down one M4 pitch where the track snap lifted the memory out of the core
    if {[[$inst getBBox] yMax] > [$core yMax]} {
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] origin_x origin_y
      $inst setLocation $origin_x [expr {$origin_y - round($m4_pitch * $dbu)}]
    }
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $channel}]
  }
}

# Keep cells out of the halos and tap the remaining rows
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Fix and check the memories
foreach inst [concat [dict get $rows north] [dict get $rows south]] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "%-48s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
set problems [check_macros]
if {[llength $problems]} {
  error [join $problems \n]
}

write_db $build/2_2_macros.odb
