# Revision B timing ECO

set flow_corners {slow fast}
source flow/setup.tcl
source flow/report.tcl
source flow/eco.tcl
open_stage $build/0_start.odb
set_thread_count 8
set reports $build/reports
file mkdir $reports
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# Time both corners on revision A's extracted wires
set ::clock_tree_built 1
read_constraints constraints/vtx_engine_func.sdc
read_constraints constraints/vtx_engine_flow.sdc
read_constraints constraints/vtx_engine_b.sdc
foreach corner $flow_corners {
  read_spef -corner $corner $build/0_start.spef
}
report_stage b_0_start

# Find the clock cells
set block [ord::get_db_block]
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lappend clock_cells $inst
}
set clock_cells [lsort -unique $clock_cells]
puts "[llength $clock_cells] clock cells"

# Hold what revision B may not change
# Flops and memories keep master and place, and clock cells change only by
# the resizing below.
set fixed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
    lappend fixed $inst
  }
}

eco_record
remove_fillers
global_route -start_incremental

# Size up the drivers of slow clock pins
# A clock driver whose loads see more than the margin below the limit moves
# to the next size of its own function, until none does or none is larger.
proc next_size {master_name} {
  set families {
    BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
    ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  }
  if {![regexp {^([A-Z]+)(x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind size suffix]} {
    return ""
  }
  if {![dict exists $families $kind]} {
    return ""
  }
  set sizes [dict get $families $kind]
  set index [lsearch $sizes $kind$size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]_$suffix
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Index the cells that a grown clock cell may not push aside
# Flops, memories, taps and other clock cells stay in place, so a clock cell
# grows only where none of them stands in the new width.
proc row_spans {fixed_cells} {
  set spans [dict create]
  foreach inst $fixed_cells {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $spans
}

proc fits_in_place {spans inst master_name} {
  set box [$inst getBBox]
  set x_max [expr {[$box xMin] + [[[ord::get_db] findMaster $master_name] getWidth]}]
  if {$x_max > [[[ord::get_db_block] getCoreArea] xMax]} {
    return 0
  }
  if {![dict exists $spans [$box yMin]]} {
    return 1
  }
  foreach span [dict get $spans [$box yMin]] {
    lassign $span other_min other_max name
    if {$name eq [$inst getName]} continue
    if {[$box xMin] < $other_max && $other_min < $x_max} {
      return 0
    }
  }
  return 1
}

set spans [row_spans [concat $fixed $clock_cells]]
set clock_limit 100.0
set resized_clock 0
for {set round 1} {$round <= 4} {incr round} {
  set changes 0
  foreach inst $clock_cells {
    if {[worst_load_slew $inst] <= $clock_limit} continue
    set larger [next_size [[$inst getMaster] getName]]
    if {$larger eq ""} {
      puts "[$inst getName] misses $clock_limit ps at its largest size"
      continue
    }
    if {![fits_in_place $spans $inst $larger]} {
      puts "[$inst getName] has no room to grow to $larger"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $larger]
    incr changes
  }
  incr resized_clock $changes
  puts "clock resize round $round: $changes cells"
  if {!$changes} break
  estimate_parasitics -placement
}
puts "$resized_clock clock cell resizes"

# Time the repairs on the placement estimate
# Repair needs an estimate for each net that it changes. Without one it
# fell back to wire load models in a trial, buffered long nets with hold
# cells, and left setup at -104 ps and transitions at 279 ps after routing.
# The global routes kept in revision A's database are those of its global
# route stage, which no longer match the nets (RSZ-0074), so the estimate is
# the placement one, as in revision A's own repairs, with the same 20 ps of
# slew margin for its error.
estimate_parasitics -placement
report_stage b_1_estimate

# Repair data slew and hold
# Flops may not change master, so no flop is offered to repair. Repair
# leaves clock nets alone, so the clock cells keep the sizes chosen above.
# Marking the flops dont_touch instead stopped repair with RSZ-3006, since it
# then may not buffer the nets into them either.
# The hold cells are weak, so slew repair may not use them as repeaters: the
# trial above strung them on long nets.
set_dont_use [get_lib_cells {SDF* DFF*}]
set_dont_use [get_lib_cells {HB*}]
repair_design -slew_margin 20 -cap_margin 10
unset_dont_use [get_lib_cells {HB*}]
repair_timing -hold -hold_margin 5 -setup_margin 5
report_stage b_1_repaired

# Legalize the changes and take the wires off their nets
eco_legalize [concat $fixed $clock_cells]
eco_report "revision B ECO"
eco_unroute
global_route -end_incremental -congestion_report_file $reports/b_1_congestion.rpt

# Connect the new cells to the grid
global_connect
check_supplies

# Route the changes
# The router can stop with DRT-1231 on a pin whose access a change took away.
# The nets of that pin's cell then lose their wires too and the route runs
# again, at most three times.
set block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/b_1_route_drc.rpt \
      -save_guide_updates \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
  if {$attempt == 3 || ![llength $pins]} {
    error "detailed route: $message"
  }
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "detailed route: no cell for $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "detailed route attempt $attempt stopped at $pin, whose nets route again"
  }
}
write_db $build/5_3_eco.odb
