# Floorplan and scan check

set build build/vtx_engine
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set floorplan_db $build/2_floorplan.odb
set placed_db $build/3_place.odb
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set floorplan_db $::env(CHECK_FLOORPLAN_DB)
}
if {[info exists ::env(CHECK_PLACED_DB)]} {
  set placed_db $::env(CHECK_PLACED_DB)
}

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

foreach file [list $floorplan_db $placed_db flow/setup.tcl flow/pdn.tcl signoff/vtx_engine.limits.toml] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}

# Utilization and outline at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
verdict [expr {abs($utilization - 52.0) <= 1.0}] [format "utilization %.1f%% of cells and memories at the floorplan, target 52%% within 1 point" $utilization]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 2.0) <= 0.02}] [format "die %.2f x %.2f um, aspect %.3f, target 2:1 long east-west" [microns [$die dx]] [microns [$die dy]] $aspect]

# Load the placed design
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set memories {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  } else {
    lappend cells $inst
  }
}
verdict [expr {[llength $memories] == 16}] "[llength $memories] memories, 16 expected"

# Memory orientation, edges, keep-outs and channels
# A memory's pins are on its west side in R0 and east side in MY. Each one
# keeps 2 um free of cells, and its pin side faces a channel that leaves at
# least 14 um of rows between keep-outs.
set keepout [expr {round(2.0 * $dbu)}]
set min_rows [expr {round(14.0 * $dbu)}]
foreach inst $memories {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MY}}] "$name stands in $orient"
  verdict [expr {[$core yMax] - [$box yMax] < $row_height || [$box yMin] == [$core yMin]}] "$name is flush with the north or south edge"

  set pins_east [expr {$orient eq "MY"}]
  set facing_middle [expr {$pins_east == ([$box xMax] <= $middle)}]
  verdict $facing_middle "$name has its pins toward the middle of the die"

  if {$pins_east} {
    set channel_from [$box xMax]
    set channel_to [$core xMax]
  } else {
    set channel_from [$core xMin]
    set channel_to [$box xMin]
  }
  foreach other $memories {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$pins_east && [$other_box xMin] >= [$box xMax]} {
      set channel_to [expr {min($channel_to, [$other_box xMin])}]
    }
    if {!$pins_east && [$other_box xMax] <= [$box xMin]} {
      set channel_from [expr {max($channel_from, [$other_box xMax])}]
    }
  }
  set rows [expr {$channel_to - $channel_from - 2 * $keepout}]
  verdict [expr {$rows >= $min_rows}] [format "%s pin channel %.2f um, rows %.2f um" $name [microns [expr {$channel_to - $channel_from}]] [microns $rows]]
}

set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach memory $memories {
    set zone [$memory getBBox]
    if {[$box xMax] > [$zone xMin] - $keepout && [$box xMin] < [$zone xMax] + $keepout &&
        [$box yMax] > [$zone yMin] - $keepout && [$box yMin] < [$zone yMax] + $keepout} {
      incr intruders
      puts "      [$inst getName] lies in the keep-out of [$memory getName]"
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells in memory keep-outs"

# Rows beside memories
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $min_rows} {
    incr short
    puts "      [$row getName] is [format %.2f [microns [$box dx]]] um long"
  }
}
verdict [expr {$short == 0}] "$short row segments shorter than 14 um beside memories"

# Pin sides
# trk_* west, vtx_* east, ring_* south, clock, reset and test north.
set sides {trk_* west vtx_* east ring_* south clk north rst_n north scan_* north test_mode north}
set misplaced 0
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    puts "      $name has no side in the plan"
    incr misplaced
    continue
  }
  foreach pin [$bterm getBPins] {
    incr placed_pins
    set box [$pin getBBox]
    switch $side {
      west { set ok [expr {[$box xMin] == [$die xMin]}] }
      east { set ok [expr {[$box xMax] == [$die xMax]}] }
      south { set ok [expr {[$box yMin] == [$die yMin]}] }
      north { set ok [expr {[$box yMax] == [$die yMax]}] }
    }
    if {!$ok} {
      puts "      $name is not on the $side edge"
      incr misplaced
    }
  }
}
verdict [expr {$misplaced == 0 && $placed_pins > 0}] "$placed_pins pins, $misplaced off their side"

# Scan flops
# Every flop is a scan flop except the reset synchronizers.
set flops 0
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  incr flops
  if {[string match SDFH* $master]} continue
  if {[regexp {^(core_reset|ring_reset)\.} [string map {\\ {}} [$inst getName]]] && [string match DFFASRHQN* $master]} continue
  puts "      [$inst getName] is a $master"
  incr plain
}
verdict [expr {$plain == 0 && $flops > 0}] "$flops flops, $plain without scan outside the reset synchronizers"

# Scan chains
# Each chain runs from scan_in[k] through its port buffer, the SI pins and
# the lockup latch to the buffer of scan_out[k]. Repair buffers on the way
# are followed.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
        lappend found [list inst $inst]
      }
    }
  }
  return $found
}

set chained {}
set lengths {}
set broken 0
set latches 0
for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [$port getNet]
  set length 0
  set ends ""
  while {1} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads inst]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $next] == 0 && [llength $ports] == 1} {
      set ends [lindex $ports 0 1]
      break
    }
    if {[llength $next] != 1} {
      puts "      chain $k splits or stops after $length flops"
      break
    }
    set inst [lindex $next 0 1]
    if {[dict exists $chained $inst]} {
      puts "      chain $k meets [$inst getName] a second time"
      break
    }
    dict set chained $inst $k
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr latches
      set net [[$inst findITerm Q] getNet]
    } else {
      incr length
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$ends ne "scan_out\[$k\]"} {
    incr broken
  }
  lappend lengths $length
}
set scan_flops 0
set loose 0
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $chained $inst]} {
    incr loose
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$broken == 0 && $loose == 0 && $latches == 1 && $longest - $shortest <= 1}] \
  "8 scan chains of [join $lengths {, }] flops, $loose of $scan_flops scan flops outside them, $latches lockup latch"

# Routing layers
# Nothing of the block may lie on M8 or M9, which belong to the chip grid.
set limits [open signoff/vtx_engine.limits.toml]
set text [read $limits]
close $limits
if {![regexp {\ntop_layer\s*=\s*"(M\d)"} $text -> top_layer]} {
  puts "FAIL  no top_layer in signoff/vtx_engine.limits.toml"
  exit 1
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

set setup [open flow/setup.tcl]
set text [read $setup]
close $setup
if {![regexp {set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)} $text -> signal_low signal_high clock_low clock_high]} {
  puts "FAIL  no set_routing_layers line in flow/setup.tcl"
  exit 1
}
verdict [expr {max($signal_high, $clock_high) <= $top_level}] "signal layers M$signal_low-M$signal_high and clock layers M$clock_low-M$clock_high, top $top_layer"

set pdn [open flow/pdn.tcl]
set text [read $pdn]
close $pdn
set grid_layers [lsort -unique [regexp -all -inline {M\d} [join [regexp -all -inline -line {^add_pdn_stripe.*$} $text]]]]
set high 0
foreach layer $grid_layers {
  set high [expr {max($high, [string range $layer 1 end])}]
}
verdict [expr {[llength $grid_layers] && $high <= $top_level}] "power grid on [join $grid_layers {, }]"

set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
verdict [expr {$above == 0}] "$above supply wires or pins above $top_layer"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: every check passed"
