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

# Nets of the tree builder's trees that a memory may be fed from
# The gate tree's nets are spread over the core and arrive early, so the
# memories are fed from them before that tree loses its gates.
proc built_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clknet_[0-9_]*(leaf_[0-9]+_)?clk(_regs)?$} [$net getName]]} continue
    lappend nets $net [arrival [driver_pin_name $net]]
  }
  return $nets
}

# Hang each memory's gates on a driver of its own
# A buffer between the two gates is fed from a tap beside the driver of a
# tree net whose arrival lies below the target, and delay buffers ahead of
# it make up the rest.
proc hang_memory_gates {memory_gates target} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set tree_nets [built_tree_nets]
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
    # routed estimate, so longer feeds get a repeater every 90 um. The tap
    # beside the tree net's driver carries the long wire, not the tree net.
    lassign [latest_tree_net $tree_nets $x $y [expr {$target - 115.0}] used] best estimate
    if {$estimate > $target - 115.0} {
      puts [format "no tree net arrives by %.1f ps for %s, so it takes the earliest at %.1f ps" \
        [expr {$target - 115.0}] [$memory getName] $estimate]
    }
    incr used($best)
    set feed [tap_tree_net $best $x $y memory_tap_$index]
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

# Nets of the register tree, which every branch now shares
# The tree builder gives the clock gates a tree of their own from the clock
# port (the memories keep taps on it), and pads the register tree, clk_regs,
# to match it. A path between the two trees parts at the port, so the timer
# gives none of the derate on either clock path back. The gates are hung
# from the register tree instead: its trunk from the port, delay buffers
# included, and every net that buffers carry down from clk_regs, short of
# the clock gates and the memory and gate taps.
proc register_tree_nets {} {
  set block [ord::get_db_block]
  set root [$block findNet clk_regs]
  if {$root eq "NULL" || [$root getFirstOutput] eq "NULL"} {
    error "the core clock has no register tree clk_regs"
  }
  set nets {}
  set net [[[$root getFirstOutput] getInst] findITerm A]
  set net [$net getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    lappend nets $net [arrival [driver_pin_name $net]]
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net [arrival [driver_pin_name $net]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      if {[string match clkbuf_memory_* [$inst getName]] || [string match clkbuf_gate_*tap_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}

# The clock gates of the core clock's registers, with their clock pins' nets
proc core_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} continue
    lassign [clock_branch $clock_pin] branch port
    if {$port ne "clk"} continue
    lappend gates $inst
  }
  return $gates
}

# Feed a point from a tree net: a tap beside the net's driver, and a
# repeater every 90 um toward the point
proc tap_tree_net {tree_net x y name} {
  set block [ord::get_db_block]
  lassign [[[$tree_net getFirstOutput] getInst] getLocation] tap_x tap_y
  set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
  set stages [expr {int($distance / 90.0) + 1}]
  set feed $tree_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {double($stage) / $stages}]
    set stage_x [expr {int($tap_x + $along * ($x - $tap_x))}]
    set stage_y [expr {int($tap_y + $along * ($y - $tap_y))}]
    set tap [place_new_cell BUFx12_ASAP7_75t_L clkbuf_${name}_$stage $stage_x $stage_y]
    set tap_net [odb::dbNet_create $block clknet_${name}_$stage]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $feed
    [$tap findITerm Y] connect $tap_net
    set feed $tap_net
  }
  return $feed
}

# The tree net whose tap reaches a point latest by the wanted arrival
# A tap is counted at 25 ps, a repeater at 25 ps and wire at 0.25 ps/um.
proc latest_tree_net {tree_nets x y wanted used_name {uses 2}} {
  upvar $used_name used
  set best ""
  set best_arrival -1e9
  set earliest ""
  set earliest_arrival 1e9
  foreach {tree_net net_arrival} $tree_nets {
    if {[info exists used($tree_net)] && $used($tree_net) >= $uses} continue
    lassign [[[$tree_net getFirstOutput] getInst] getLocation] net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
    set estimate [expr {$net_arrival + 25.0 + 0.25 * $distance + 25.0 * int($distance / 90.0)}]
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
    return [list $earliest $earliest_arrival]
  }
  return [list $best $best_arrival]
}

# Hang each core clock gate from the register tree
# A gate's registers follow its clock pin by the latency of the gate and its
# own tree, which the tree builder made. The gate's pin is wanted that much
# before the ungated registers' mean arrival, and it is fed from the latest
# register tree net that reaches it by then.
proc detach_clock_gates {} {
  set arrivals [branch_arrivals]
  set gates {}
  foreach gate [core_clock_gates] {
    set name [$gate getName]
    if {![dict exists $arrivals $name]} continue
    set latency [expr {[mean [dict get $arrivals $name]] - [arrival $name/CLK]}]
    lappend gates $gate $latency
    [$gate findITerm CLK] disconnect
  }
  return $gates
}

proc hang_clock_gates {gates target} {
  estimate_parasitics -placement
  set tree_nets [register_tree_nets]
  array set used {}
  set hung 0
  foreach {gate latency} $gates {
    set wanted [expr {$target - $latency}]
    lassign [$gate getLocation] x y
    lassign [latest_tree_net $tree_nets $x $y $wanted used 6] tree_net estimate
    incr used($tree_net)
    [$gate findITerm CLK] connect [tap_tree_net $tree_net $x $y gate_tap_$hung]
    puts [format "%-46s latency %5.1f ps, wanted at %6.1f ps, fed from %s at about %6.1f ps" \
      [$gate getName] $latency $wanted [$tree_net getName] $estimate]
    incr hung
  }
  puts [format "%d clock gates hung from the register tree, target %.1f ps" $hung $target]
}

# Remove clock buffers that drive nothing, and their nets
# The tree builder hangs dummy loads (buffers and inverters whose outputs
# are left open) on its nets to even out their load. A net whose only loads
# are dummies drives nothing, and goes with its dummies.
proc is_dummy_load {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
}
proc remove_dead_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set dummies 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
      set loads {}
      set live 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_dummy_load $iterm]} {
          lappend loads [$iterm getInst]
        } else {
          set live 1
          break
        }
      }
      if {!$live} {
        lappend dead $inst $net $loads
      }
    }
    if {![llength $dead]} break
    foreach {inst net loads} $dead {
      foreach load $loads {
        odb::dbInst_destroy $load
        incr dummies
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "$removed clock buffers without loads removed, with $dummies dummy loads"
}

# Balance each gated branch to the ungated registers
# A branch more than the tolerance off the ungated registers' mean arrival is
# fed again from the tree net whose tap estimate moves it closest to that
# mean; the estimate's own error cancels, since it is taken against the
# estimate of the net that feeds the branch now. A branch that no tree net
# brings late enough gets a buffer after its gate. One change a branch a
# round, on the measured arrivals.
proc tap_estimate {tree_net net_arrival x y} {
  lassign [[[$tree_net getFirstOutput] getInst] getLocation] net_x net_y
  set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
  return [expr {$net_arrival + 25.0 + 0.25 * $distance + 25.0 * int($distance / 90.0)}]
}

# The tap buffers above a gate, nearest first, and the register tree net
# that feeds them
proc gate_taps {gate} {
  set taps {}
  set net [[$gate findITerm CLK] getNet]
  while {[string match clknet_gate_*tap_* [$net getName]]} {
    set tap [[$net getFirstOutput] getInst]
    lappend taps $tap
    set net [[$tap findITerm A] getNet]
  }
  return [list $taps $net]
}
proc gate_feed_net {gate} {
  return [lindex [gate_taps $gate] 1]
}

# The gated branches more than the tolerance off the ungated registers' mean
# arrival, each with its error in ps
proc branches_off {tolerance} {
  set arrivals [branch_arrivals]
  set target [mean [dict get $arrivals ungated]]
  set off [dict create]
  dict for {branch values} $arrivals {
    if {$branch eq "ungated"} continue
    set error [expr {[mean $values] - $target}]
    if {abs($error) > $tolerance} {
      dict set off $branch $error
    }
  }
  puts [format "ungated registers' mean arrival %.1f ps, %d branches more than %.1f ps off" \
    $target [dict size $off] $tolerance]
  return $off
}

proc balance_to_ungated {tolerance} {
  set block [ord::get_db_block]
  set added 0
  set moved 0
  for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -placement
    set tree_nets [register_tree_nets]
    set changes 0
    dict for {branch error} [branches_off $tolerance] {
      set gate [$block findInst $branch]
      lassign [$gate getLocation] x y
      set feed [gate_feed_net $gate]
      set now [tap_estimate $feed [arrival [driver_pin_name $feed]] $x $y]
      set wanted [expr {$now - $error}]
      set best ""
      set best_miss 1e9
      foreach {tree_net net_arrival} $tree_nets {
        set miss [expr {abs([tap_estimate $tree_net $net_arrival $x $y] - $wanted)}]
        if {$miss < $best_miss} {
          set best $tree_net
          set best_miss $miss
        }
      }
      if {$best ne $feed && $best_miss < abs($error)} {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [tap_tree_net $best $x $y gate_retap_$moved]
        incr moved
        incr changes
      } elseif {$error < -$tolerance} {
        buffer_all_loads [[$gate findITerm GCLK] getNet] BUFx12_ASAP7_75t_L balance_$added
        incr added
        incr changes
      }
    }
    remove_dead_clock_buffers
    puts "balance round $round: $changes changes"
    if {!$changes} break
  }
  puts "$added balance buffers after clock gates, $moved gates fed again from another net"
}
