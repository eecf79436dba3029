# Clock arrival by branch, and the skew on the worst setup paths
#
# Reports, at one corner, the core clock's arrival at each branch: the
# registers of each clock gate, the ungated registers and the memories, with
# the net that each gate hangs from. Then, on the worst setup paths of the
# functional mode, the launch register's late clock arrival against the
# capture register's early one, the pessimism that clock reconvergence gives
# back, and the branches that each path runs between.
#
# CHECK_DB names the database (default the final one), CLOCK_CORNER the
# corner (ss or ff), CLOCK_SPEF its parasitics (default: extracted here for a
# routed database, estimated for a placed one), CLOCK_PATHS the path count
# (default 100).

source scripts/check_database.tcl
set corner [check_corner]
set corner_names {ss slow ff fast}
set path_count 100
if {[info exists ::env(CLOCK_PATHS)]} {
  set path_count $::env(CLOCK_PATHS)
}

set flow_corners [list [dict get $corner_names $corner]]
source flow/setup.tcl
set block [open_check_database " at $corner"]
set ::clock_tree_built 1
# The functional mode as sign-off times it, with the test inputs held low
set ::env(SIGNOFF_MODE) func
read_constraints constraints/vtx_engine_func.sdc
if {[info exists ::env(REVISION_SDC)] && $::env(REVISION_SDC) ne ""} {
  read_constraints $::env(REVISION_SDC)
}

# Parasitics: a named file, else extraction of a routed database
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    puts "FAIL  $::env(CLOCK_SPEF) is missing"
    exit 1
  }
  read_checked_spef $::env(CLOCK_SPEF)
  set wires "extracted ($::env(CLOCK_SPEF))"
} else {
  set wires [check_wires $block $build/clock_branches_$corner.spef]
}
puts "wires: $wires"

# The clock gate above a clock pin, and the net that the gate hangs from
# Buffers and inverters pass the clock on; the first clock gate met on the
# way up names the branch.
proc pin_branch {iterm} {
  set net [$iterm getNet]
  set buffers 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list ungated $buffers]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list [$inst getName] $buffers]
    }
    incr buffers
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [list ungated $buffers]
    }
    set net [$input getNet]
  }
  return [list none $buffers]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {name min_max} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  set value [get_property $pin arrival_${min_max}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Sort the core clock's sinks into branches
set failures 0
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  puts "FAIL  the database has no clock port clk"
  exit 1
}
set branch_of [dict create]
set arrivals [dict create]
set unbuffered 0
set unclocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set clock_pins [list [$inst findITerm rclk] [$inst findITerm wclk]]
    set group memories
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set clock_pins [list [$inst findITerm CLK]]
    set group ""
  } else {
    continue
  }
  foreach iterm $clock_pins {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    # Only the core clock's sinks: the ring's tree starts at ring_clk
    set net [$iterm getNet]
    set root $net
    while {[$root getFirstOutput] ne "NULL"} {
      set driver_inst [[$root getFirstOutput] getInst]
      set input [$driver_inst findITerm A]
      if {$input eq "NULL"} {
        set input [$driver_inst findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set root [$input getNet]
    }
    if {[$root getName] ne [[$clock_port getNet] getName]} continue
    lassign [pin_branch $iterm] branch buffers
    if {$buffers == 0 && $group eq ""} {
      incr unbuffered
    }
    if {$group eq ""} {
      set key $branch
    } else {
      set key memories
    }
    set arrival [pin_arrival [pin_name $iterm] max]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    dict lappend arrivals $key $arrival
    if {$group eq ""} {
      # The timer names instances without the database's escapes
      dict set branch_of [string map {\\ ""} [$inst getName]] $key
    }
  }
}
if {[dict size $arrivals] == 0} {
  puts "FAIL  the core clock reaches no register"
  exit 1
}
if {$unbuffered} {
  puts "FAIL  $unbuffered core clock pins are reached through no buffer, so the tree is missing"
  incr failures
}
if {$unclocked} {
  puts "FAIL  $unclocked core clock pins have no arrival"
  incr failures
}

proc stats {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low [expr {[tcl::mathop::+ {*}$values] / double($count)}] $high]
}

# Arrival by branch, late at the registers' clock pins
set ungated_mean ""
if {[dict exists $arrivals ungated]} {
  set ungated_mean [lindex [stats [dict get $arrivals ungated]] 2]
}
puts ""
puts "core_clk arrival by branch at $corner (late, ps), wires $wires"
puts [format "  %-44s %6s %7s %7s %7s %8s  %s" branch pins min mean max "-ungated" "gate's clock net (arrival)"]
set rows {}
dict for {branch values} $arrivals {
  lassign [stats $values] count low mean high
  set hang ""
  if {$branch ni {ungated memories}} {
    set gate [$block findInst $branch]
    set clock_net [[$gate findITerm CLK] getNet]
    set hang [format "%s (%.1f)" [$clock_net getName] [pin_arrival $branch/CLK max]]
  }
  set offset ""
  if {$ungated_mean ne ""} {
    set offset [format "%+8.1f" [expr {$mean - $ungated_mean}]]
  }
  lappend rows [list $count [format "  %-44s %6d %7.1f %7.1f %7.1f %8s  %s" $branch $count $low $mean $high $offset $hang]]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts [lindex $row 1]
}
set all {}
dict for {branch values} $arrivals {
  if {$branch ne "memories"} {
    lappend all {*}$values
  }
}
lassign [stats $all] count low mean high
puts [format "  all core registers: %d pins, spread %.1f ps" $count [expr {$high - $low}]]

# Clock drivers above a register, from its own up to the port
proc clock_drivers {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set drivers {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set output [$net getFirstOutput]
    lappend drivers [pin_name $output]
    set driver [$output getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $drivers
}

# Pessimism that clock reconvergence gives back: the late less the early
# arrival at the last driver that both clock paths share
proc reconvergence_credit {launch_inst capture_inst} {
  set capture_drivers [clock_drivers $capture_inst]
  foreach driver [clock_drivers $launch_inst] {
    if {$driver in $capture_drivers} {
      set sta_name [string map {\\ ""} $driver]
      return [expr {[pin_arrival $sta_name max] - [pin_arrival $sta_name min]}]
    }
  }
  return 0.0
}

# Skew on the worst setup paths
# Launch is the start register's late clock arrival, capture the end
# register's early one; the pessimism removal is the timer's own figure.
set path_ends [find_timing_paths -path_delay max -group_path_count [expr {4 * $path_count}] \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $path_ends] == 0} {
  puts "FAIL  no setup path was found"
  exit 1
}
set pairs [dict create]
set skews {}
set against 0
set measured 0
puts ""
puts "worst $path_count setup paths between core registers at $corner (ps): slack, launch, capture, skew against the path, pessimism given back"
# The timer's path objects do not outlive the next query, so their names
# and slacks are taken first.
set paths {}
foreach path_end $path_ends {
  lappend paths [list [expr {[get_property $path_end slack]}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
set others 0
foreach path $paths {
  if {$measured >= $path_count} break
  lassign $path slack start_name end_name
  set start_inst [file dirname $start_name]
  set end_inst [file dirname $end_name]
  if {![dict exists $branch_of $start_inst] || ![dict exists $branch_of $end_inst]} {
    incr others
    continue
  }
  set launch [pin_arrival $start_inst/CLK max]
  set capture [pin_arrival $end_inst/CLK min]
  # The database names instances with escaped brackets
  set crpr [reconvergence_credit [string map {[ \\[ ] \\]} $start_inst] [string map {[ \\[ ] \\]} $end_inst]]
  set skew [expr {$launch - $capture - $crpr}]
  incr measured
  if {$skew > 0} {
    incr against
  }
  lappend skews $skew
  set pair "[dict get $branch_of $start_inst] -> [dict get $branch_of $end_inst]"
  dict lappend pairs $pair $skew
  puts [format "  %8.1f %7.1f %7.1f %7.1f %6.1f  %s -> %s" $slack $launch $capture $skew $crpr $start_name $end_name]
}
puts "  ($others paths from or to a port, a memory or a clock gate passed over)"
if {$measured == 0} {
  puts "FAIL  none of the worst setup paths runs between two core registers"
  exit 1
}
puts ""
puts "skew against the path by branch pair (ps)"
foreach pair [dict keys $pairs] {
  lassign [stats [dict get $pairs $pair]] count low mean high
  puts [format "  %-70s %4d paths, mean %+6.1f, min %+6.1f, max %+6.1f" $pair $count $mean $low $high]
}
lassign [stats $skews] count low mean high
puts ""
if {$failures} {
  puts "clock_branches: $failures checks failed at $corner"
  exit 1
}
puts [format "FIGURE clock_branches_%s_paths %d" $corner $measured]
puts [format "FIGURE clock_branches_%s_skew_against_mean_ps %.1f" $corner $mean]
puts [format "FIGURE clock_branches_%s_skew_against_max_ps %.1f" $corner $high]
puts [format "FIGURE clock_branches_%s_paths_skewed_against %d" $corner $against]
