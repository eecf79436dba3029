# Hold repair by threshold voltage on a routed database

# Runs after the route repair's setup and slew swaps, on its database and
# the extracted wires of the last route: in revision A after the route
# repair, in revision B after each round's repair. After the last repair
# (HOLD_FINAL set) it ends with an error naming the endpoints when setup,
# hold or transition is still missed on the extracted wires, rather than let
# a database that sign-off would fail go on to the GDS. A cell on a failing hold path
# moves to its next slower threshold flavour (SLVT to LVT, LVT to RVT),
# which keeps its place and its pins, so the routes stand. Registers, clock
# gates, lockup latches, memories and the clock tree's cells keep their
# masters, as revision B's rules ask and as revision A's tree needs.

set flow_corners {slow fast}
source flow/setup.tcl
source flow/report.tcl
source flow/eco.tcl
open_stage $build/$::env(HOLD_INPUT).odb

set ::clock_tree_built 1
read_constraints constraints/vtx_engine_func.sdc
read_constraints constraints/vtx_engine_flow.sdc
if {[info exists ::env(REVISION_SDC)]} {
  read_constraints $::env(REVISION_SDC)
}
foreach corner $flow_corners {
  read_spef -corner $corner $build/$::env(HOLD_SPEF).spef
}
report_stage $::env(HOLD_OUTPUT)_hold_before
eco_record

# Hold misses under this margin are repaired, in ps, for the difference
# between this extraction and sign-off's
set hold_margin 2.0
# A cell is slowed only where its output keeps this much setup slack, in ps
set setup_guard 20.0

set block [ord::get_db_block]

# Cells that the swaps may not touch
proc hold_swap_allowed {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc slower_flavour {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master_name -> base]} {
    return ${base}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master_name -> base]} {
    return ${base}R
  }
  return ""
}

set total 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  set worst 0.0
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set swapped 0
  set stuck 0
  foreach path $paths {
    # The cell with the most setup slack at its output on this path
    set best ""
    set best_slack $setup_guard
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$slash < 0} continue
      if {[get_property $pin direction] ne "output"} continue
      set cell_name [regsub -all {([][])} [string range $name 0 [expr {$slash - 1}]] {\\\1}]
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL"} {
        error "no cell $cell_name on a hold path"
      }
      if {![hold_swap_allowed $inst]} continue
      if {[slower_flavour [[$inst getMaster] getName]] eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      incr stuck
      continue
    }
    $best swapMaster [[ord::get_db] findMaster [slower_flavour [[$best getMaster] getName]]]
    incr swapped
  }
  puts [format "hold round %d: %d endpoints under %s ps, worst %.1f ps, %d cells slowed, %d paths with no cell to slow" \
    $round [llength $paths] $hold_margin $worst $swapped $stuck]
  incr total $swapped
  if {!$swapped} break
}
puts "$total cells slowed by threshold voltage"

# Stop on any change that the routes do not cover
eco_report "hold swaps"
if {[eco_unroute] != 0} {
  error "the hold swaps changed nets, which would need new routes"
}
report_stage $::env(HOLD_OUTPUT)_hold_after

# Stop short of the next stage when anything is still missed
set shortfalls [eco_shortfalls]
foreach line $shortfalls {
  puts "short: $line"
}
if {[info exists ::env(HOLD_FINAL)] && [llength $shortfalls]} {
  write_db $build/$::env(HOLD_OUTPUT)_short.odb
  puts "FAIL  the repair ends short on the extracted wires:"
  foreach line $shortfalls {
    puts "FAIL    $line"
  }
  error "[llength $shortfalls] shortfalls after the repair; the database is kept as $::env(HOLD_OUTPUT)_short.odb"
}
write_db $build/$::env(HOLD_OUTPUT).odb
