# Clock tree balance

# Find the slow-corner arrival at a pin
proc arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "no pin $pin_name"
  }
  return [get_property $pin arrival_max_rise]
}

proc driver_pin_name {net} {
  set driver [$net getFirstOutput]
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Find the clock gate and the clock port above a clock pin
proc clock_branch {iterm} {
  set branch ungated
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $branch [$net getName]]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$branch eq "ungated"} {
        set branch [$inst getName]
      }
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return [list $branch none]
    }
    set net [$input getNet]
  }
  return [list $branch none]
}

# Collect the core registers' arrivals by branch
proc branch_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} continue
    lassign [clock_branch $clock_pin] branch port
    if {$port ne "clk"} continue
    dict lappend arrivals $branch [arrival [$inst getName]/CLK]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_branches {title} {
  puts "clock branches $title"
  set all {}
  dict for {branch values} [branch_arrivals] {
    puts [format "  %-50s %5d registers, mean %6.1f, min %6.1f, max %6.1f ps" $branch [llength $values] \
      [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    lappend all {*}$values
  }
  puts [format "  all core registers: mean %.1f, spread %.1f ps" [mean $all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Place a new cell and hang it on the grid later
proc place_new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Put a buffer between a net and all its loads
proc buffer_all_loads {net master_name name} {
  set block [ord::get_db_block]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set buffer [place_new_cell $master_name $name $x $y]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Take a buffer with one load out of a chain
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Collect the nets of the ungated core tree
proc ungated_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clknet_[0-9_]*(leaf_[0-9]+_)?clk(_regs)?$} [$net getName]]} continue
    lappend nets $net [arrival [driver_pin_name $net]]
  }
  return $nets
}

# Find the delay buffers of the ungated trunk
proc ungated_trunk {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lassign [clock_branch [$inst findITerm CLK]] branch port
    if {$branch ne "ungated" || $port ne "clk"} continue
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match delaybuf_* [$driver getName]] && [llength [$net getITerms]] == 2} {
        lappend chain $driver
      }
      set net [[$driver findITerm A] getNet]
    }
    return $chain
  }
  return {}
}

# Balance the branches of the core tree
# The tree builder's latency balance left the ungated registers 50 to 90 ps
# after the gated branches in the first pass. Delay buffers come out of the
# ungated trunk or go into it, and early gated branches get a buffer of their
# own, one a round on the measured arrivals, until each branch lies within
# half a buffer of the gated registers' mean. Late gated branches stay as
# built.
proc balance_branches {buffer_delay} {
  set block [ord::get_db_block]
  set added 0
  set removed 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set arrivals [branch_arrivals]
    set gated {}
    dict for {branch values} $arrivals {
      if {$branch ne "ungated"} {
        lappend gated {*}$values
      }
    }
    set target [mean $gated]
    set changes 0

    # Take a delay buffer out of the ungated trunk
    set ungated_error [expr {[mean [dict get $arrivals ungated]] - $target}]
    set chain [ungated_trunk]
    if {$ungated_error > 0.5 * $buffer_delay && [llength $chain]} {
      bypass_buffer [lindex $chain 0]
      incr removed
      incr changes
    } elseif {$ungated_error < -0.5 * $buffer_delay && [llength $chain]} {
      buffer_all_loads [[[lindex $chain 0] findITerm Y] getNet] BUFx12_ASAP7_75t_L balance_$added
      incr added
      incr changes
    }

    # Delay the early gated branches
    dict for {branch values} $arrivals {
      if {$branch eq "ungated"} continue
      if {$target - [mean $values] < 0.5 * $buffer_delay} continue
      set net [[[$block findInst $branch] findITerm GCLK] getNet]
      buffer_all_loads $net BUFx12_ASAP7_75t_L balance_$added
      incr added
      incr changes
    }
    puts [format "balance round %d: target %.1f ps, ungated registers %+.1f ps, %d changes" \
      $round $target $ungated_error $changes]
    if {!$changes} break
  }
  puts "$removed delay buffers taken out of the ungated trunk, $added balance buffers after clock gates"
}

# Hang each memory's gates on a driver of its own
# A buffer between the two gates is fed from a tap beside the driver of a
# tree net whose arrival lies below the target, and delay buffers ahead of
# it make up the rest.
proc hang_memory_gates {memory_gates target} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set tree_nets [ungated_tree_nets]
  array set used {}
  set drivers {}
  set index 0
  foreach {memory gates} $memory_gates {
    set x 0
    set y 0
    foreach gate $gates {
      $gate swapMaster $gate_master
      lassign [$gate getLocation] gate_x gate_y
      incr x $gate_x
      incr y $gate_y
    }
    set x [expr {$x / [llength $gates]}]
    set y [expr {$y / [llength $gates]}]
    set buffer [place_new_cell BUFx12_ASAP7_75t_L clkbuf_memory_$index $x $y]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach gate $gates {
      [$gate findITerm CLK] connect $net
    }

    # Take the latest tree net that arrives early enough, else the earliest
    # A tap wire of more than 100 um reached 340 ps of transition on the
    # routed estimate, so longer feeds get a repeater every 90 um, counted
    # at 25 ps each.
    set wanted [expr {$target - 140.0}]
    set best ""
    set best_arrival -1e9
    set earliest ""
    set earliest_arrival 1e9
    foreach {tree_net net_arrival} $tree_nets {
      if {[info exists used($tree_net)] && $used($tree_net) >= 2} continue
      lassign [[[$tree_net getFirstOutput] getInst] getLocation] net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
      set repeaters [expr {int($distance / 90.0)}]
      set estimate [expr {$net_arrival + 0.25 * $distance + 25.0 * $repeaters}]
      if {$estimate <= $wanted && $estimate > $best_arrival} {
        set best $tree_net
        set best_arrival $estimate
      }
      if {$estimate < $earliest_arrival} {
        set earliest $tree_net
        set earliest_arrival $estimate
      }
    }
    if {$best eq ""} {
      puts [format "no tree net arrives by %.1f ps for %s, so it takes the earliest at %.1f ps" \
        $wanted [$memory getName] $earliest_arrival]
      set best $earliest
    }
    incr used($best)

    # Tap the tree net beside its driver, with repeaters toward the memory
    # The long wire to the memory then loads the tap, not the tree net.
    lassign [[[$best getFirstOutput] getInst] getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    set stages [expr {int($distance / 90.0) + 1}]
    set feed $best
    for {set stage 0} {$stage < $stages} {incr stage} {
      set along [expr {double($stage) / $stages}]
      set stage_x [expr {int($tap_x + $along * ($x - $tap_x))}]
      set stage_y [expr {int($tap_y + $along * ($y - $tap_y))}]
      set tap [place_new_cell BUFx12_ASAP7_75t_L clkbuf_memory_tap_${index}_$stage $stage_x $stage_y]
      set tap_net [odb::dbNet_create $block clknet_memory_tap_${index}_$stage]
      $tap_net setSigType CLOCK
      [$tap findITerm A] connect $feed
      [$tap findITerm Y] connect $tap_net
      set feed $tap_net
    }
    [$buffer findITerm A] connect $feed
    lappend drivers $memory $buffer
    incr index
  }
  return $drivers
}

# Trim the memory clocks on the measured error
# Delay buffers go in ahead of a memory's own buffer or come out again.
proc trim_memory_clocks {drivers target} {
  set block [ord::get_db_block]
  set delays 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set changes 0
    foreach {memory buffer} $drivers {
      set error [expr {[arrival [$memory getName]/rclk] - $target}]
      set input [$buffer findITerm A]
      set feed [[$input getNet] getFirstOutput]
      set feed_inst [$feed getInst]
      if {$error < -15.0} {
        lassign [$buffer getLocation] x y
        for {set count 0} {$count < max(1, int(-$error / 25.0))} {incr count} {
          while {[$block findInst clkbuf_memory_delay_$delays] ne "NULL"} {
            incr delays
          }
          set delay [place_new_cell BUFx4_ASAP7_75t_L clkbuf_memory_delay_$delays $x $y]
          set net [odb::dbNet_create $block clknet_memory_delay_$delays]
          $net setSigType CLOCK
          set upstream [$input getNet]
          $input disconnect
          [$delay findITerm A] connect $upstream
          [$delay findITerm Y] connect $net
          $input connect $net
          incr delays
        }
        incr changes
      } elseif {$error > 15.0 && [string match clkbuf_memory_delay_* [$feed_inst getName]]} {
        bypass_buffer $feed_inst
        incr changes
      }
    }
    puts "memory clock round $round: $changes changes"
    if {!$changes} break
  }
  estimate_parasitics -placement
  foreach {memory buffer} $drivers {
    foreach pin {wclk rclk} {
      puts [format "%-50s %7.1f ps" "[$memory getName]/$pin" [arrival [$memory getName]/$pin]]
    }
  }
}

# Give the hold-critical inputs a net of their own
# Hold repair buffers a driver for all its loads when a short branch needs
# delay, and that delay then sits on the setup-critical loads too. A scan or
# memory input that needs hold delay and shares a setup-critical net gets a
# delay cell of its own first, which hold repair can then grow.
proc isolate_hold_branches {hold_limit setup_limit} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {wclk rclk}} {
          lappend pins $iterm
        }
      }
    } elseif {[regexp {^SDF} [$master getName]]} {
      lappend pins [$inst findITerm SI]
    }
  }
  set isolated 0
  foreach iterm $pins {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [llength [$net getITerms]] <= 2} continue
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set hold [get_property [sta::find_pin $pin_name] slack_min]
    if {$hold >= $hold_limit} continue
    set setup [get_property [sta::find_pin [driver_pin_name $net]] slack_max]
    if {$setup >= $setup_limit} continue
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin_name] \
      -buffer_name hold_branch_$isolated -net_name hold_branch_net_$isolated
    incr isolated
  }
  puts "$isolated hold-critical inputs given a net of their own"
}
