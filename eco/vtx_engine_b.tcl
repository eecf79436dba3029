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

# Find what misses on revision A's extracted wires
# The placement estimate reads many nets slower than their routes are: on
# the signed-off A it found 1,254 slew misses and the repair added 2,143
# buffers, whose delay then cost setup and whose wires the router could not
# fit around the old ones. The misses are taken from the extracted wires
# instead, before the estimate replaces them, with 10 ps of margin under
# the 110 ps limit for the difference from sign-off's extraction.
set select_slew 100.0
set slew_targets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[$net getFirstOutput] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[get_property $pin slew_max] > $select_slew} {
      dict set slew_targets [$net getName] $net
      break
    }
  }
}
puts "[dict size $slew_targets] nets with a load over $select_slew ps on the extracted wires"

# Split the slow nets that registers drive by the loads' setup slack
# Revision B may not resize a register, so a slow net behind one needs a
# buffer, and a buffer on a setup path costs its delay. The loads with less
# than the margin below of setup slack stay on the register, and one buffer
# placed among the others drives them. Repair may then buffer either part.
set split_margin 50.0
set split_count 0
proc register_cell {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
dict for {name net} $slew_targets {
  set driver [$net getFirstOutput]
  if {![register_cell [$driver getInst]]} continue
  set critical {}
  set others {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [sta::find_pin $pin_name] slack_max]
    if {$slack < $split_margin} {
      lappend critical $pin_name
    } else {
      lappend others [sta::find_pin $pin_name]
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
  }
  if {![llength $critical] || [llength $others] < 2} continue
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $others] / $dbu}] [expr {$y / [llength $others] / $dbu}]]
  incr split_count
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $others -location $location \
    -buffer_name eco_split -net_name eco_split_net]
  puts "split $name: [llength $critical] loads under $split_margin ps stay, [llength $others] behind [get_full_name $buffer]"
}
puts "$split_count register nets split"

# Delay the hold misses of the extracted wires
# Hold repair on the placement estimate left 5 endpoints 1.4 ps short at FF
# in the first run, since the estimate read them as met. Each endpoint under
# the margin below on the extracted wires gets a delay cell ahead of its pin,
# where its setup slack allows it, under hold repair's names.
set hold_select 4.0
set hold_guard 40.0
set hold_count 0
set hold_endpoints [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_select] {
  set pin [get_property $path endpoint]
  if {[string first / [get_full_name $pin]] < 0} {
    puts "hold endpoint [get_full_name $pin] kept: a port, whose budget the constraints give"
    continue
  }
  dict set hold_endpoints [get_full_name $pin] [list $pin [get_property $path slack]]
}
dict for {name entry} $hold_endpoints {
  lassign $entry pin hold_slack
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $hold_guard} {
    puts "hold endpoint $name kept: setup slack [format %.1f $setup_slack] ps"
    continue
  }
  set cell_name [regsub -all {([][])} [string range $name 0 [expr {[string last / $name] - 1}]] {\\\1}]
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    error "no cell $cell_name in the database"
  }
  lassign [$inst getLocation] inst_x inst_y
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
    -location [list [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}]] \
    -buffer_name hold -net_name hold_net]
  puts "hold endpoint $name: [format %.1f $hold_slack] ps, delay cell [get_full_name $buffer]"
  incr hold_count
}
puts "[dict size $hold_endpoints] hold endpoints under $hold_select ps, $hold_count delay cells inserted"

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

# Repair data slew on the nets that miss
# Every net of revision A that did not miss on its extracted wires is held,
# so repair works on the misses found above and on the split nets only.
# Flops may not change master, so no flop is offered to repair. Repair
# leaves clock nets alone, so the clock cells keep the sizes chosen above.
# Marking the flops dont_touch instead stopped repair with RSZ-3006, since it
# then may not buffer the nets into them either.
# The hold cells are weak, so slew repair may not use them as repeaters: the
# trial above strung them on long nets.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $slew_targets [$net getName]]} continue
  if {![info exists eco_net([$net getName])]} continue
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    error "no timing net for [$net getName]"
  }
  lappend held $sta_net
}
set_dont_touch $held
puts "[llength $held] nets held during slew repair"
set_dont_use [get_lib_cells {SDF* DFF* DLL* ICG*}]
set_dont_use [get_lib_cells {HB*}]
repair_design -slew_margin 20 -cap_margin 10
unset_dont_touch $held

# Win back the setup that the slew buffers cost
# On the signed-off A the buffers took setup at SS from +2.8 ps to -19.9 ps
# on the estimate, on 18 endpoints behind the include_mask copies and the
# solver's wide XNOR nets. In a trial, setup repair removed 3 buffers,
# inserted 3 and swapped one pair of pins, for +5.3 ps, with the same 73
# estimate-only slew misses as before (nets that the extracted wires show
# under 100 ps). Registers, latches and clock gates stay barred. Inside the
# global router's incremental window a removed buffer stopped the run with
# GRT-0703, so buffers are not removed here.
# The margin covers what this round's own route then takes: with 5 ps, a
# build of release 1.0 on another machine read -10.8 ps on the extracted
# wires of the new routes where the estimate had read +5 ps, so 15 ps are
# kept here, and hold repair keeps the same.
repair_timing -setup -setup_margin 15 -skip_buffer_removal
unset_dont_use [get_lib_cells {HB*}]
repair_timing -hold -hold_margin 5 -setup_margin 15
report_stage b_1_repaired

# Legalize the changes and take the wires off their nets
eco_legalize [concat $fixed $clock_cells]
eco_report "revision B ECO"
eco_unroute

# The neighbours keep their wires
# A run that also took the wires off every signal net within a row and half
# a micron of a changed cell (runs/b_2.rst) left 14,749 nets besides the
# 2,244 changed ones to route, nearly a whole route. The route stage
# (eco/vtx_engine_b_route.tcl) instead takes the wires off the nets that its
# first pass leaves in violation, the neighbours' included, and routes again.
global_route -end_incremental -congestion_report_file $reports/b_1_congestion.rpt

# Connect the new cells to the grid
global_connect
check_supplies

# The detailed route is a stage of its own (eco/vtx_engine_b_route.tcl)
write_db $build/5_2_eco.odb
