# Clock skew and insertion delay

source scripts/check_database.tcl
set corner [check_corner]
set corner_names {ss slow ff fast}

# Read one corner's libraries
# A session holds one corner, so that no latency mixes the slow and fast views.
set flow_corners [list [dict get $corner_names $corner]]
source flow/setup.tcl
set block [open_check_database " at $corner"]

# Time the functional mode with propagated clocks
set ::clock_tree_built 1
read_constraints constraints/vtx_engine_func.sdc

# Extract a routed database, estimate a placed one
check_wires $block $build/clock_tree_$corner.spef

# Find the registers of a clock by its tree
# Buffers, inverters and clock gates pass the clock on. Every other input
# that the clock reaches is a register's or a memory's clock pin.
proc clock_sinks {port} {
  set sinks {}
  set queue [list [list [$port getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net buffers
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [expr {$buffers + 1}]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next $buffers
      } else {
        lappend sinks [list $iterm $buffers]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  return $sinks
}

proc summary {values} {
  set count [llength $values]
  set sum [tcl::mathop::+ {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
}

# Measure each clock
set failures 0
set figures {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      puts "FAIL  $clock_name has no port [get_full_name $source] in the database"
      incr failures
      continue
    }
    puts "tracing $clock_name from [$port getName]"
    set sinks [clock_sinks $port]
    if {[llength $sinks] == 0} {
      puts "FAIL  $clock_name reaches no clock pin"
      incr failures
      continue
    }

    # Sort arrivals into registers and memories
    set latencies {registers {} memories {}}
    set unbuffered 0
    set unclocked 0
    foreach sink $sinks {
      lassign $sink iterm buffers
      if {$buffers == 0} {
        incr unbuffered
      }
      set inst [$iterm getInst]
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        dict lappend latencies memories $arrival
      } else {
        dict lappend latencies registers $arrival
      }
    }
    if {$unbuffered} {
      puts "FAIL  $clock_name reaches $unbuffered of [llength $sinks] clock pins through no buffer, so its tree is missing"
      incr failures
    }
    if {$unclocked} {
      puts "FAIL  $clock_name has no arrival at $unclocked clock pins"
      incr failures
    }

    # Report insertion delay and skew
    dict for {group values} $latencies {
      if {[llength $values] == 0} {
        puts "      $clock_name has no $group"
        continue
      }
      lassign [summary $values] count low mean high skew
      puts [format "%-9s %-9s %5d pins, insertion %6.1f / %6.1f / %6.1f ps (min / mean / max), skew %5.1f ps" \
        $clock_name $group $count $low $mean $high $skew]
      lappend figures [format "clock_%s_%s_%s_skew_ps %.1f" $clock_name $group $corner $skew]
      lappend figures [format "clock_%s_%s_%s_insertion_mean_ps %.1f" $clock_name $group $corner $mean]
      lappend figures [format "clock_%s_%s_%s_insertion_max_ps %.1f" $clock_name $group $corner $high]
    }
  }
}

if {[llength $figures] == 0} {
  puts "FAIL  no clock pin was measured"
  exit 1
}
if {$failures} {
  puts "clock_tree: $failures checks failed at $corner"
}
foreach figure $figures {
  puts "FIGURE $figure"
}
if {$failures} {
  exit 1
}
