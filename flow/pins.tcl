# Pin placement

source flow/setup.tcl
open_stage $build/2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set halo 2.16

# Spread pins in order over a segment of one edge, on that layer's tracks
proc spread_pins {names edge from to layer} {
  global die_width die_height
  set pins {}
  foreach pattern $names {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    set found [lsort -dictionary $found]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend pins {*}$found
  }
  set pitch 0.048
  set step [expr {floor(($to - $from) / [llength $pins] / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    error "[llength $pins] pins do not fit between $from and $to on the $edge edge"
  }
  set position [expr {$from + ($to - $from - $step * ([llength $pins] - 1)) / 2.0}]
  set position [expr {0.012 + round(($position - 0.012) / $pitch) * $pitch}]
  foreach pin $pins {
    switch $edge {
      west { set location [list 0.15 $position]; set size {0.3 0.024} }
      east { set location [list [expr {$die_width - 0.15}] $position]; set size {0.3 0.024} }
      south { set location [list $position 0.15]; set size {0.024 0.3} }
      north { set location [list $position [expr {$die_height - 0.15}]]; set size {0.024 0.3} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
  puts [format "%3d pins on the %s edge from %.3f to %.3f um" [llength $pins] $edge $from $to]
}

# Find the memory channels along each edge
# Channel k lies east of the k-th memory from the west, so 3 is the middle one.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set core [$block getCoreArea]
foreach edge {north south} {
  set boxes {}
  foreach inst $memories {
    set box [$inst getBBox]
    set top_edge [expr {[$box yMin] > [$core yMin]}]
    if {($edge eq "north") == $top_edge} {
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set channels($edge) {}
  for {set k 0} {$k < [llength $boxes] - 1} {incr k} {
    lappend channels($edge) [list \
      [expr {double([lindex $boxes $k 1]) / $dbu + $halo}] \
      [expr {double([lindex $boxes [expr {$k + 1}] 0]) / $dbu - $halo}]]
  }
  set depth($edge) [expr {double([lindex $boxes 0 3] - [lindex $boxes 0 2]) / $dbu}]
}

# Place the streams on the west and east edges between the memory rows
set spine_bottom [expr {double([$core yMin]) / $dbu + $depth(south) + $halo}]
set spine_top [expr {double([$core yMax]) / $dbu - $depth(north) - $halo}]
spread_pins {trk_tvalid trk_tlast trk_tdata*} west $spine_bottom $spine_top M4
spread_pins {vtx_tvalid vtx_tlast vtx_tdata*} east $spine_bottom $spine_top M4

# Place clock, reset and test on the north edge, the clock in the middle
spread_pins {scan_en clk rst_n test_mode} north {*}[lindex $channels(north) 3] M5
spread_pins {scan_in*} north {*}[lindex $channels(north) 2] M5
spread_pins {scan_out*} north {*}[lindex $channels(north) 4] M5

# Place the ring in the south channel nearest the sequencer
spread_pins {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*} south {*}[lindex $channels(south) 5] M5

# Check that every port is placed
set loose 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr loose
  }
}
if {$loose} {
  error "$loose pins are not placed"
}

write_db $build/2_3_pins.odb
