# Scan chain stitching

source flow/setup.tcl
open_stage $build/3_2_place_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# Follow a clock net back through buffers and gates to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# Find the flop that drives a net, through buffers and inverters
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[$driver findITerm CLK] ne "NULL" && [[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops down the west half of a strip and back up its east half
# Bands 5 um tall are walked in alternate directions, so each link is short
# and the chain starts and ends near the scan pins on the north edge.
proc snake {flops} {
  global dbu
  set band [expr {5 * $dbu}]
  set placed {}
  foreach flop $flops {
    lappend placed [list $flop {*}[center $flop]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {down up} {
    set bands {}
    foreach entry $part {
      dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      foreach entry $row {
        lappend order [lindex $entry 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Order flops by nearest neighbour from a start point
proc nearest_chain {flops start} {
  set order {}
  set here $start
  while {[llength $flops]} {
    set best -1
    set best_distance 0
    for {set k 0} {$k < [llength $flops]} {incr k} {
      lassign [center [lindex $flops $k]] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set here [center $flop]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Sort the scan flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "[$inst getName] is clocked from neither clk nor ring_clk" }
  }
}
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
puts "[llength $core_flops] core flops and [llength $ring_flops] ring flops in $chains chains"

# Mark the first stages of the synchronizers
# A first stage takes its data from a flop of the other domain. No chain may
# end on one, because its output is not yet stable in the capture cycle.
set domain {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
  dict set domain $inst [clock_port [$clock getNet]]
}
# The reset bypass mux hides the source of the reset-status synchronizers,
# so the register name of vtx_sync marks them too.
set first_stages {}
foreach flop [concat $core_flops $ring_flops] {
  set source [driving_flop [[$flop findITerm D] getNet]]
  if {$source ne "NULL" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $flop]} {
    dict set first_stages $flop 1
  }
  if {[string match {*.first_stage*} [$flop getName]]} {
    dict set first_stages $flop 1
  }
}
puts "[dict size $first_stages] synchronizer first stages"

# Share the flops out in balanced chains
# Chain k takes the k-th strip of core flops from the west. Chain 7 ends with
# the ring flops, so it takes that many fewer core flops.
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  lappend lengths [expr {$total / $chains + ($k < $total % $chains)}]
}
set lengths [lsort -integer -decreasing $lengths]
set ring_count [llength $ring_flops]
if {$ring_count >= [lindex $lengths end]} {
  error "$ring_count ring flops do not fit at the tail of one chain"
}
set by_x {}
foreach flop $core_flops {
  lappend by_x [list $flop [lindex [center $flop] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set first 0
set order {}
for {set k 0} {$k < $chains} {incr k} {
  set count [lindex $lengths $k]
  if {$k == $chains - 1} {
    set count [expr {$count - $ring_count}]
  }
  set strip {}
  foreach entry [lrange $by_x $first [expr {$first + $count - 1}]] {
    lappend strip [lindex $entry 0]
  }
  incr first $count
  lappend order [snake $strip]
}

# Move the lockup latch and the ring flops onto the tail of chain 7
# The latch is open while the core clock is low, so the ring flops, whose
# tree is separate, sample the last core flop's value of the same edge.
set tail [lindex $order end]
set last_core [lindex $tail end]
set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_latch]
[$latch findITerm CLK] connect [[$last_core findITerm CLK] getNet]
set ring_order [nearest_chain $ring_flops [center $last_core]]
$latch setLocation {*}[center [lindex $ring_order 0]]
$latch setPlacementStatus PLACED
lset order end [concat $tail [list $latch] $ring_order]

# End no chain on a synchronizer's first stage
for {set k 0} {$k < $chains} {incr k} {
  set chain [lindex $order $k]
  set end [expr {[llength $chain] - 1}]
  set last $end
  while {[dict exists $first_stages [lindex $chain $last]] || [lindex $chain $last] eq $latch} {
    incr last -1
  }
  if {$last != $end} {
    lset order $k [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  }
}

# Add a port buffer beside a scan pin
proc port_buffer {name input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [$block findBTerm $name]
  set box [[lindex [$pin getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain from scan_in to scan_out
# Each link takes the QN net of the flop before it, so the data is inverted
# at every flop and the shift patterns allow for that.
for {set k 0} {$k < $chains} {incr k} {
  set chain [lindex $order $k]
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set previous [odb::dbNet_create $block "scan_in_${k}_buffered"]
  port_buffer [$in_port getName] [$in_port getNet] $previous

  foreach inst $chain {
    if {$inst eq $latch} {
      set input [$inst findITerm D]
      set output [$inst findITerm Q]
    } else {
      set input [$inst findITerm SI]
      set output [$inst findITerm QN]
    }
    $input disconnect
    $input connect $previous
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $previous
    }
  }

  # Replace the tie on scan_out by a buffer from the last flop
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
  }
  port_buffer [$out_port getName] $previous $out_net
  puts [format "chain %d: %d flops, %s to %s" $k [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# Remove the tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)} $master -> level]} continue
  set output [$inst findITerm [expr {$level eq "HI" ? "H" : "L"}]]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "$removed tie cells removed"
global_connect

# Check the constraints of both modes on the stitched netlist
# The shift constraints come last, because the timer keeps what one SDC sets when it reads the next.
read_constraints constraints/vtx_engine_func.sdc
check_constrained
read_constraints constraints/vtx_engine_shift.sdc

write_db $build/3_3_scan_stitch.odb
