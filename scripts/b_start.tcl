# Revision B starting point

set corner ss
if {[info exists ::env(B_CORNER)]} {
  set corner $::env(B_CORNER)
}
set mode func
if {[info exists ::env(B_MODE)]} {
  set mode $::env(B_MODE)
}
set build build/vtx_engine
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set results $build/b_start
if {[info exists ::env(B_START_DIR)]} {
  set results $::env(B_START_DIR)
}
set hold_uncertainty 10.0
set max_transition 110.0
set change_limit 4.0
set sessions {ss_func ss_shift tt_func ff_func ff_shift}

# Sum the sessions into the estimate
# Each measuring session leaves its findings in the results folder. This
# step needs no database, only those files.
if {$corner eq "estimate"} {
  puts "estimating revision B's cell changes from $results"
  set failures 0
  set databases {}
  set hold_cells {}
  set slew_fixes {}
  set standard_cells 0
  foreach session $sessions {
    set file $results/$session.txt
    if {![file exists $file]} {
      puts "FAIL  $file is missing, so session $session has not run"
      incr failures
      continue
    }
    set channel [open $file]
    set hold_count 0
    set slew_count 0
    while {[gets $channel line] >= 0} {
      switch -- [lindex $line 0] {
        database {
          dict set databases [lrange $line 1 end] $session
        }
        cells {
          set standard_cells [lindex $line 1]
        }
        hold {
          lassign $line - endpoint slack class cells
          incr hold_count
          if {![dict exists $hold_cells $endpoint] || [dict get $hold_cells $endpoint] < $cells} {
            dict set hold_cells $endpoint $cells
          }
        }
        slew {
          lassign $line - net class worst fix driver
          incr slew_count
          if {![dict exists $slew_fixes $net] || $fix ne "resize"} {
            dict set slew_fixes $net [list $class $fix $driver]
          }
        }
      }
    }
    close $channel
    puts [format "%-9s %6d hold endpoints, %6d nets over %.0f ps" $session $hold_count $slew_count $max_transition]
  }
  if {[dict size $databases] > 1} {
    puts "FAIL  the sessions read different databases: [join [dict keys $databases] {, }]"
    incr failures
  }
  if {$standard_cells == 0} {
    puts "FAIL  no session counted revision A's standard cells"
    incr failures
  }
  if {$failures} {
    exit 1
  }

  # Count the cells that the fixes add and move
  # A hold endpoint gets its own delay cells, as many as its worst session
  # needs. A net over the limit costs its driver a resize, or one buffer where
  # the largest size cannot reach the limit. A resized cell is counted as
  # moved, because a larger cell may not fit in its place.
  set hold_total 0
  dict for {endpoint cells} $hold_cells {
    incr hold_total $cells
  }
  set resized {}
  set data_buffers 0
  set clock_unresolved {}
  dict for {net fix} $slew_fixes {
    lassign $fix class how driver
    if {$how eq "resize"} {
      dict set resized $driver 1
    } elseif {$class eq "clock"} {
      lappend clock_unresolved $net
    } else {
      incr data_buffers
    }
  }
  set added [expr {$hold_total + $data_buffers}]
  set moved [dict size $resized]
  set share [expr {100.0 * ($added + $moved) / $standard_cells}]
  puts "[dict size $hold_cells] hold endpoints miss in some session, $hold_total delay cells"
  puts "[dict size $slew_fixes] nets over $max_transition ps in some session, $moved drivers resized, $data_buffers data buffers"
  foreach net $clock_unresolved {
    puts "clock net $net misses the limit with its driver at the largest size, and revision B may add no clock buffer"
  }
  puts [format "%d cells added and %d moved of revision A's %d standard cells" $added $moved $standard_cells]
  set verdict pass
  if {$share >= $change_limit} {
    set verdict FAIL
  }
  puts [format "%-5s estimate %.2f%% of revision A's standard cells added or moved, limit under %.0f%%" \
    $verdict $share $change_limit]
  puts "FIGURE b_estimate_hold_endpoints [dict size $hold_cells]"
  puts "FIGURE b_estimate_hold_cells $hold_total"
  puts "FIGURE b_estimate_resized_cells $moved"
  puts "FIGURE b_estimate_slew_buffers $data_buffers"
  puts "FIGURE b_estimate_clock_nets_unresolved [llength $clock_unresolved]"
  puts "FIGURE b_estimate_cells_added $added"
  puts "FIGURE b_estimate_cells_moved $moved"
  puts "FIGURE a_standard_cells $standard_cells"
  puts [format "FIGURE b_estimate_change_pct %.2f" $share]
  if {$verdict eq "FAIL"} {
    exit 1
  }
  exit 0
}

# Read one corner's libraries
# A session holds one corner and one mode, so that no latency mixes corners.
set corner_names {ss slow tt typical ff fast}
if {![dict exists $corner_names $corner]} {
  puts "FAIL  corner $corner is not one of [dict keys $corner_names] or estimate"
  exit 1
}
if {$mode ni {func shift}} {
  puts "FAIL  mode $mode is not func or shift"
  exit 1
}
set database $build/6_final.odb
if {[info exists ::env(B_START_DB)]} {
  set database $::env(B_START_DB)
}
set spef $build/6_final.spef
if {[info exists ::env(B_START_SPEF)]} {
  set spef $::env(B_START_SPEF)
}
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}
set flow_corners [list [dict get $corner_names $corner]]
source flow/setup.tcl
puts "reading $database at $corner in $mode mode"
open_stage $database
set block [ord::get_db_block]

# Read the extracted parasitics, and stop on any name that the design lacks
source scripts/check_database.tcl

# Time the mode as sign-off does
# Read the parasitics before the constraints and again after them. The port
# budgets take their reference register from clock arrivals that need the
# parasitics, and a load set after the parasitics counts only once they are
# read again.
read_checked_spef $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_constraints constraints/vtx_engine_$mode.sdc
read_checked_spef $spef

# Count revision A's standard cells
# Taps, fill, decap and memories are left out, as in the other layout checks.
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  if {[string match ENDCAP* [$master getType]]} continue
  incr standard_cells
}
if {$standard_cells == 0} {
  puts "FAIL  no standard cells in $database"
  exit 1
}
puts "$standard_cells standard cells"

# Collect the hold endpoints that miss
# The path ends are read at once, because any later timing query frees them.
proc hold_misses {} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set slack [expr {1e12 * [$path_end slack]}]
    if {[dict exists $misses $name] && [lindex [dict get $misses $name] 0] <= $slack} continue
    dict set misses $name [list $slack $pin]
  }
  return $misses
}

proc worst_hold_end {args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay min {*}$args] {
    set slack [expr {1e12 * [$path_end slack]}]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list [$path_end pin] $slack]
    }
  }
  return $worst
}

proc summary {misses} {
  set total 0.0
  dict for {name miss} $misses {
    set total [expr {$total + [lindex $miss 0]}]
  }
  return [list [dict size $misses] $total]
}

# Time hold at the constraints' own uncertainty
puts "timing hold with the uncertainty of the $mode constraints"
lassign [summary [hold_misses]] count total
set probe [worst_hold_end]
if {$probe eq ""} {
  puts "FAIL  no hold check in $mode mode"
  exit 1
}
lassign $probe probe_pin probe_slack
puts [format "hold at the constraints' uncertainty: %d endpoints miss, worst %.1f ps, TNS %.1f ps" $count $probe_slack $total]

# Raise hold uncertainty to revision B's
# The command replaces what the constraints set. The change in slack at one
# endpoint shows what they had, and a larger figure is kept.
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set sdc_uncertainty [expr {$hold_uncertainty - ($probe_slack - [lindex [worst_hold_end -to $probe_pin] 1])}]
if {$sdc_uncertainty > $hold_uncertainty + 0.01} {
  set_clock_uncertainty -hold $sdc_uncertainty [all_clocks]
  puts [format "the constraints set %.1f ps of hold uncertainty, more than revision B's, which is kept" $sdc_uncertainty]
} elseif {$sdc_uncertainty < 0.01} {
  puts [format "the constraints set no hold uncertainty, so %.1f ps are applied" $hold_uncertainty]
} else {
  puts [format "the constraints set %.1f ps of hold uncertainty, raised to %.1f ps" $sdc_uncertainty $hold_uncertainty]
}

# Sort the misses into memory inputs, scan inputs and the rest
puts "timing hold with $hold_uncertainty ps of uncertainty"
set misses [hold_misses]
set classes {memory 0 scan 0 other 0}
set sorted {}
dict for {name miss} $misses {
  lassign $miss slack pin
  set class other
  if {![$pin is_top_level_port]} {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set class memory
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
      set class scan
    }
  }
  dict incr classes $class
  dict set sorted $name [list $slack $class]
}
lassign [summary $misses] hold_count hold_total
set hold_worst [lindex [worst_hold_end] 1]
puts [format "hold at %.0f ps: %d endpoints miss, worst %.1f ps, TNS %.1f ps (%d memory inputs, %d scan inputs, %d other)" \
  $hold_uncertainty $hold_count $hold_worst $hold_total \
  [dict get $classes memory] [dict get $classes scan] [dict get $classes other]]

# Measure the delay of a hold cell at this corner
# The median of the delay cells that hold repair placed in revision A sets
# how many cells an endpoint needs.
set delays {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
  foreach edge [get_timing_edges -of_objects [get_cells [$inst getName]]] {
    lappend delays [expr {min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
  }
  if {[llength $delays] >= 400} break
}
if {[llength $delays] == 0} {
  puts "FAIL  no hold delay cell in $database to measure"
  exit 1
}
set cell_delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
puts [format "a hold delay cell adds %.1f ps at %s (median of %d arcs)" $cell_delay $corner [llength $delays]]

# Find the nets of each clock by its tree
# Buffers, inverters and clock gates pass the clock on. A pin on one of
# these nets is a clock pin.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      puts "FAIL  clock [get_name $clock] has no port [get_full_name $source] in the database"
      exit 1
    }
    set queue [list [$port getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $clock_nets [$net getName]]} continue
      dict set clock_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master] &&
            !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}
puts "[dict size $clock_nets] clock nets"

# Find the pins over revision B's transition limit
# The scan covers every pin, and its count must agree with the timer's.
puts "checking transitions against $max_transition ps"
set_max_transition $max_transition [current_design]
set over_nets {}
set clock_pins 0
set data_pins 0
set slew_worst 0.0
foreach {kind objects} [list pin [get_pins *] port [get_ports *]] {
  foreach object $objects {
    set slew [get_property $object slew_max]
    if {$slew <= $max_transition} continue
    if {$kind eq "port"} {
      set net [[sta::sta_to_db_port $object] getNet]
    } else {
      set net [[sta::sta_to_db_pin $object] getNet]
    }
    if {[dict exists $clock_nets [$net getName]]} {
      incr clock_pins
    } else {
      incr data_pins
    }
    set slew_worst [expr {max($slew_worst, $slew)}]
    dict lappend over_nets [$net getName] $slew
  }
}
set timer_count [sta::max_slew_violation_count]
if {$timer_count != $clock_pins + $data_pins} {
  puts "FAIL  the timer counts $timer_count pins over the limit, the pin scan [expr {$clock_pins + $data_pins}]"
  exit 1
}
puts [format "%d pins over %.0f ps (%d clock pins, %d data pins), worst %.1f ps, on %d nets" \
  [expr {$clock_pins + $data_pins}] $max_transition $clock_pins $data_pins $slew_worst [dict size $over_nets]]

# Find the largest cell of the same function, height and threshold voltage
set largest {}
proc largest_equivalent {master_name} {
  global largest
  if {[dict exists $largest $master_name]} {
    return [dict get $largest $master_name]
  }
  set db [ord::get_db]
  set height [[$db findMaster $master_name] getHeight]
  set cell [get_lib_cells $master_name]
  regexp {_ASAP7_75t_\w+$} $master_name suffix
  set best $master_name
  set best_area [get_property $cell area]
  foreach candidate [get_lib_cells *$suffix] {
    set name [get_name $candidate]
    set master [$db findMaster $name]
    if {$master eq "NULL" || [$master getHeight] != $height} continue
    if {![sta::equiv_cells $cell $candidate]} continue
    if {[get_property $candidate area] > $best_area} {
      set best $name
      set best_area [get_property $candidate area]
    }
  }
  dict set largest $master_name $best
  return $best
}

# Worst transition on a net, and on the inputs of its driver
proc pin_slews {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc net_slews {net driver} {
  set worst [pin_slews [$net getITerms]]
  foreach port [$net getBTerms] {
    set worst [expr {max($worst, [get_property [get_ports [$port getName]] slew_max])}]
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs {*}[[$iterm getNet] getITerms]
    }
  }
  return [list $worst [pin_slews $inputs]]
}

# Try each net's driver at its largest size
# The driver is swapped in this session only, measured and swapped back. A
# net that a port drives cannot be resized.
puts "sizing the drivers of [dict size $over_nets] nets"
set fixes {}
set resize_count 0
set buffer_count 0
set clock_unresolved {}
dict for {net_name slews} $over_nets {
  set net [$block findNet $net_name]
  set class data
  if {[dict exists $clock_nets $net_name]} {
    set class clock
  }
  set before [tcl::mathfunc::max {*}$slews]
  set driver NULL
  set driver_name port
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_name [$driver getName]
    }
  }
  set from -
  set to -
  set after $before
  set upstream 0.0
  set upstream_before 0.0
  if {$driver ne "NULL"} {
    set from [[$driver getMaster] getName]
    set to [largest_equivalent $from]
    if {$to ne $from} {
      set instance [sta::find_instance [$driver getName]]
      set upstream_before [lindex [net_slews $net $driver] 1]
      replace_cell $instance $to
      lassign [net_slews $net $driver] after upstream
      replace_cell $instance $from
    }
  }

  # Judge the resize
  # A net that feeds the driver and was over the limit before the swap is a
  # net of its own on the list, so only a rise that the swap causes counts.
  set fix buffer
  if {$after <= $max_transition && ($upstream <= $max_transition || $upstream <= $upstream_before + 0.5)} {
    set fix resize
    incr resize_count
  } else {
    incr buffer_count
    if {$class eq "clock"} {
      lappend clock_unresolved [format "%s driven by %s (%s, largest %s): %.1f ps, %.1f ps at the largest size, %.1f ps at its input" \
        $net_name $driver_name $from $to $before $after $upstream]
    }
  }
  lappend fixes [list slew $net_name $class [format %.1f $before] $fix $driver_name $from $to [format %.1f $after] [format %.1f $upstream]]
}
puts "$resize_count nets reach the limit by a resize, $buffer_count need a buffer"
foreach line $clock_unresolved {
  puts "clock net $line"
}

# Write the session's findings for the estimate
file mkdir $results
set channel [open $results/${corner}_$mode.txt w]
puts $channel [list database [file normalize $database] [file mtime $database] [file size $database]]
puts $channel [list cells $standard_cells]
dict for {name miss} $sorted {
  lassign $miss slack class
  set cells [expr {max(1, int(ceil(-$slack / $cell_delay)))}]
  puts $channel [list hold $name [format %.2f $slack] $class $cells]
}
foreach line $fixes {
  puts $channel $line
}
close $channel
puts "findings written to $results/${corner}_$mode.txt"

# Report the figures
set prefix b_${mode}_$corner
puts [format "FIGURE %s_sdc_hold_uncertainty_ps %.1f" $prefix $sdc_uncertainty]
puts "FIGURE ${prefix}_hold_endpoints $hold_count"
puts [format "FIGURE %s_hold_worst_ps %.1f" $prefix $hold_worst]
puts [format "FIGURE %s_hold_tns_ps %.1f" $prefix $hold_total]
puts "FIGURE ${prefix}_hold_memory_inputs [dict get $classes memory]"
puts "FIGURE ${prefix}_hold_scan_inputs [dict get $classes scan]"
puts "FIGURE ${prefix}_hold_other [dict get $classes other]"
puts [format "FIGURE %s_hold_cell_delay_ps %.1f" $prefix $cell_delay]
puts "FIGURE ${prefix}_slew_pins [expr {$clock_pins + $data_pins}]"
puts "FIGURE ${prefix}_slew_clock_pins $clock_pins"
puts "FIGURE ${prefix}_slew_data_pins $data_pins"
puts [format "FIGURE %s_slew_worst_ps %.1f" $prefix $slew_worst]
puts "FIGURE ${prefix}_slew_nets [dict size $over_nets]"
puts "FIGURE ${prefix}_slew_nets_resized $resize_count"
puts "FIGURE ${prefix}_slew_nets_buffered $buffer_count"
puts "FIGURE ${prefix}_clock_nets_unresolved [llength $clock_unresolved]"
puts "FIGURE a_standard_cells $standard_cells"
