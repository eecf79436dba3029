# Routed database changes

# Record each cell's master and place, and each net's pins
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc eco_record {} {
  global eco_cell eco_net
  array unset eco_cell
  array unset eco_net
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set eco_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [$block getNets] {
    set eco_net([$net getName]) [eco_net_pins $net]
  }
}

# Tell whether a cell is new, moved or another cell than a threshold flavour
# Only a swap of threshold voltage is sure to keep the pins where the routes
# reach them: another size may have its pins elsewhere.
proc eco_cell_changed {inst} {
  global eco_cell
  set name [$inst getName]
  if {![info exists eco_cell($name)]} {
    return 1
  }
  lassign $eco_cell($name) master x y
  if {[list $x $y] ne [$inst getLocation]} {
    return 1
  }
  set current [[$inst getMaster] getName]
  return [expr {[regsub {_ASAP7_75t_[A-Z]+$} $master {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $current {}]}]
}

# Legalize the new and resized cells
# Every other cell is locked, so the new and resized cells find free sites.
# A cell in keep stays where it is even when it grows, and the neighbours
# that it then overlaps in its row are freed instead.
proc eco_legalize {keep} {
  set block [ord::get_db_block]
  array set kept {}
  array set grown {}
  foreach inst $keep {
    set kept([$inst getName]) 1
    if {[eco_cell_changed $inst]} {
      set box [$inst getBBox]
      lappend grown([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![info exists kept([$inst getName])]} {
      if {[eco_cell_changed $inst]} continue
      set box [$inst getBBox]
      set overlapped 0
      if {[info exists grown([$box yMin])]} {
        foreach span $grown([$box yMin]) {
          lassign $span x_min x_max
          if {[$box xMin] < $x_max && $x_min < [$box xMax]} {
            set overlapped 1
            break
          }
        }
      }
      if {$overlapped} continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Count the cells added, resized and moved
proc eco_report {label} {
  global eco_cell
  set added 0
  set resized 0
  set moved 0
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists eco_cell($name)]} {
      incr added
      continue
    }
    incr instances
    lassign $eco_cell($name) master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "$label: $added cells added, $resized resized, $moved moved, of $instances"
}

# Take the wires off every net whose pins changed or moved
proc eco_unroute {} {
  global eco_net
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[info exists eco_net($name)] && $eco_net($name) eq [eco_net_pins $net]} {
      set touched 0
      foreach iterm [$net getITerms] {
        if {[eco_cell_changed [$iterm getInst]]} {
          set touched 1
          break
        }
      }
      if {!$touched} continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  puts "$count nets to route again"
  return $count
}

# Give the driver of each slow net its SLVT flavour
# A net counts as slow when a load pin's transition, at the worst corner read,
# is over the limit in ps. The swap keeps the driver's pins, so the routes
# stand. Returns the number of slow nets whose driver was already SLVT.
proc eco_slew_swaps {limit} {
  set block [ord::get_db_block]
  set swapped 0
  set left 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
      incr left
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${base}SL]
    incr swapped
  }
  puts "slew: $swapped drivers of nets over $limit ps swapped to SLVT, $left already SLVT or not swappable"
  return $left
}

# Swap the cells of failing setup paths to SLVT
# Each round takes the worst path of every endpoint under the margin in ps and
# gives each LVT or RVT cell on it, the launching register included, its SLVT
# flavour. It stops when a round finds nothing to swap or after the rounds.
proc eco_setup_swaps {margin rounds} {
  set block [ord::get_db_block]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set swapped 0
    set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set slash [string last / $name]
        if {$slash < 0} continue
        set cell_name [regsub -all {([][])} [string range $name 0 [expr {$slash - 1}]] {\\\1}]
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL"} {
          error "no cell $cell_name on a setup path"
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} continue
        $inst swapMaster [[ord::get_db] findMaster ${base}SL]
        incr swapped
      }
    }
    set worst 0.0
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "setup round %d: %d endpoints under %s ps, worst %.1f ps, %d cells swapped to SLVT" \
      $round [llength $paths] $margin $worst $swapped]
    incr total $swapped
    if {!$swapped} break
  }
  return $total
}

# Trim each gated branch to the ungated registers on the extracted wires
# The tree was balanced on the placement estimate, and the routes move the
# branches apart by up to about 25 ps. Each branch more than the tolerance
# off the ungated registers' mean arrival has the cells that carry its
# whole clock swapped one threshold flavour at a time: its tap buffers and,
# where allowed, its clock gate, toward RVT when early and SLVT when late.
# A step that takes the worst hold slack under the hold margin, or lower
# where it was under already, is undone and the branch is left. On release
# 1.0's revision A, whose gates have no taps, trimming by the gates alone
# took hold at FF from +3.5 ps to +0.6 ps before this guard. The swaps keep
# every cell's place and pins, so the routes stand. Needs
# flow/clock_balance.tcl.
proc eco_worst_hold {} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [expr {[get_property [lindex $paths 0] slack]}]
}

proc eco_clock_trim {tolerance keep_gates hold_margin} {
  set block [ord::get_db_block]
  set swaps 0
  set left {}
  set hold [eco_worst_hold]
  for {set round 1} {$round <= 6} {incr round} {
    set changes 0
    dict for {branch error} [branches_off $tolerance] {
      if {$branch in $left} continue
      set gate [$block findInst $branch]
      set cells {}
      if {!$keep_gates} {
        lappend cells $gate
      }
      lappend cells {*}[lindex [gate_taps $gate] 0]
      # One step of one cell: slower is SL to L to R, faster R to L to SL
      set steps [expr {$error < 0 ? {SL L L R R R} : {R L L SL SL SL}}]
      foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base vt]} continue
        set next [dict get $steps $vt]
        if {$next eq $vt} continue
        $inst swapMaster [[ord::get_db] findMaster $base$next]
        set new_hold [eco_worst_hold]
        if {$new_hold < $hold_margin && $new_hold < $hold} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          puts [format "  %-46s %+6.1f ps: %s to %s undone, hold %.1f ps" $branch $error [$inst getName] $base$next $new_hold]
          lappend left $branch
        } else {
          puts [format "  %-46s %+6.1f ps: %s to %s, hold %.1f ps" $branch $error [$inst getName] $base$next $new_hold]
          set hold $new_hold
          incr changes
        }
        break
      }
    }
    incr swaps $changes
    puts "clock trim round $round: $changes swaps"
    if {!$changes} break
  }
  dict for {branch values} [branch_arrivals] {
    puts [format "  %-46s %6.1f ps" $branch [mean $values]]
  }
  return $swaps
}

# What a repaired database still misses on the wires read
# Returns a line for each setup or hold endpoint under zero slack (the first
# 30 of each), and for each pin over its transition limit, with a count.
proc eco_shortfalls {} {
  set lines {}
  foreach {check label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $check -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    set names {}
    foreach path $paths {
      lappend names [list [get_full_name [get_property $path endpoint]] [expr {[get_property $path slack]}]]
    }
    foreach entry [lrange $names 0 29] {
      lassign $entry name slack
      lappend lines [format "%s %+.1f ps at %s" $label $slack $name]
    }
    if {[llength $names] > 30} {
      lappend lines "$label: [expr {[llength $names] - 30}] more endpoints under zero"
    }
  }
  set over [sta::max_slew_violation_count]
  if {$over} {
    lappend lines "transition: $over pins over their limit"
  }
  return $lines
}

# Move capture clocks later for the setup endpoints left short
# After the swaps, an endpoint whose path has no cell left to speed up may
# still gain from a later capture clock. For each such endpoint the cells
# that carry its register's clock are tried, one threshold step slower at a
# time: the whole gated branch first (a tap buffer, or the gate where
# allowed), then the leaf buffer that drives the register and its
# neighbours. A step stands when the worst setup slack does not fall, the
# shortfall under the margin shrinks and hold stays over its margin, or does
# not fall where it was under it already; else it is undone. Needs
# flow/clock_balance.tcl.
proc eco_setup_state {margin} {
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
  set worst 1e9
  set short 0.0
  set endpoints {}
  foreach path $paths {
    set slack [expr {[get_property $path slack]}]
    set worst [expr {min($worst, $slack)}]
    set short [expr {$short + $margin - $slack}]
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  return [list $worst $short [eco_worst_hold] $endpoints]
}

proc eco_skew_repair {margin hold_margin keep_gates} {
  set block [ord::get_db_block]
  set moves 0
  for {set round 1} {$round <= 4} {incr round} {
    lassign [eco_setup_state $margin] worst short hold endpoints
    # The cells that carry each short endpoint's capture clock, nearest last
    set candidates {}
    foreach endpoint $endpoints {
      set slash [string last / $endpoint]
      set inst [$block findInst [regsub -all {([][])} [string range $endpoint 0 [expr {$slash - 1}]] {\\\1}]]
      if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
      set clock_pin [$inst findITerm CLK]
      set branch [lindex [clock_branch $clock_pin] 0]
      set cells {}
      if {$branch ne "ungated"} {
        set gate [$block findInst $branch]
        if {!$keep_gates} {
          lappend cells $gate
        }
        lappend cells {*}[lindex [gate_taps $gate] 0]
      }
      set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
      if {[regexp {^BUF} [[$leaf getMaster] getName]]} {
        lappend cells $leaf
      }
      lappend candidates [list $endpoint $cells]
    }
    if {![llength $endpoints]} {
      puts [format "skew round %d: no endpoint under %s ps, hold %.1f ps" $round $margin $hold]
      break
    }
    puts [format "skew round %d: %d endpoints under %s ps, worst %.1f ps, hold %.1f ps" \
      $round [llength $endpoints] $margin $worst $hold]
    set changes 0
    set tried {}
    foreach entry $candidates {
      lassign $entry endpoint cells
      foreach inst $cells {
        if {[$inst getName] in $tried} continue
        lappend tried [$inst getName]
        set old [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $old -> base vt]} continue
        set new $base[dict get {SL L L R} $vt]
        $inst swapMaster [[ord::get_db] findMaster $new]
        lassign [eco_setup_state $margin] new_worst new_short new_hold
        set hold_ok [expr {$new_hold >= $hold_margin || $new_hold >= $hold}]
        if {$new_worst >= $worst && $new_short < $short && $hold_ok} {
          puts [format "  %s: %s to %s, shortfall under the margin %.1f to %.1f ps, hold %.1f ps" \
            $endpoint [$inst getName] $new $short $new_short $new_hold]
          set worst $new_worst
          set short $new_short
          set hold $new_hold
          incr moves
          incr changes
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $old]
      }
    }
    if {!$changes} break
  }
  puts "$moves clock cells slowed for setup"
  return $moves
}
