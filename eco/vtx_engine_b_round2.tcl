# Revision B: second ECO round, on the routed database of the first

# Opens the first round's repaired database (5_4_repair.odb) with its own
# extracted wires, mends what sign-off found there (runs/b_3.rst), and
# leaves the incremental global route of the changes in 5_5_round2.odb for
# the detailed route stage. The rules are those of the first round: no
# register, memory or clock cell changes master or place, and each change
# is a buffer added or a cell resized, moved or taken out of a repeater run.
#
# Sign-off on the first round's final database found two kinds of miss:
# - one endpoint 15.1 ps short of setup at SS, whose last 58.5 ps are two
#   BUFx3 repeaters that the first round's slew repair strung on an 85 um
#   net from an XNOR2x2 to the register's D pin;
# - nine pins over the 110 ps transition limit, on three nets: an
#   OA21x2 driving one D pin 67 um away, a register driving an inverter
#   47 um away, and a BUFx16f repeater whose 27 loads include a cluster
#   15 um away that the wire's resistance reaches late.
# Every cell on those nets is SLVT already, so the swap repair of the
# b_repair stage cannot mend them. Each needs a buffer placed on the wire.
# On the fourth pass of revision A, the first round's repair left a third
# kind: hold at FF 0.6 ps short on a scan input, whose path is one
# register's output straight into the next register's SI pin, with no cell
# between them that the hold swaps may slow. Such an endpoint gets a delay
# buffer on its own pin.
# The same script serves every later round (eco/b_rounds.sh): ROUND2_INPUT
# and ROUND2_OUTPUT name its databases.

set flow_corners {slow fast}
source flow/setup.tcl
source flow/report.tcl
source flow/eco.tcl
set input 5_4_repair
if {[info exists ::env(ROUND2_INPUT)]} {
  set input $::env(ROUND2_INPUT)
}
set output 5_5_round2
if {[info exists ::env(ROUND2_OUTPUT)]} {
  set output $::env(ROUND2_OUTPUT)
}
open_stage $build/$input.odb
set_thread_count 8
set reports $build/reports
file mkdir $reports
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# Time both corners on the extracted wires
set ::clock_tree_built 1
read_constraints constraints/vtx_engine_func.sdc
read_constraints constraints/vtx_engine_flow.sdc
read_constraints constraints/vtx_engine_b.sdc
foreach corner $flow_corners {
  read_spef -corner $corner $build/$input.spef
}
report_stage b_5_round2_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that keep master and place
proc kept_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]}]
}
set fixed {}
foreach inst [$block getInsts] {
  if {[kept_cell $inst]} {
    lappend fixed $inst
  }
}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [kept_cell [$driver getInst]]} continue
  lappend clock_cells [$driver getInst]
}
set clock_cells [lsort -unique $clock_cells]
puts "[llength $fixed] registers, latches, clock gates and memories, [llength $clock_cells] clock cells kept"

proc get_name_of {inst} {
  return [regsub -all {\\} [$inst getName] {}]
}
proc db_name {name} {
  return [regsub -all {([][])} $name {\\\1}]
}
proc pin_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no timing pin for $name"
  }
  return $pin
}
proc location_um {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc worst_slew {iterm} {
  return [get_property [pin_of $iterm] slew_max]
}

# Find the slow nets on the extracted wires, and their far loads
# A net is slow when a load's transition, at either corner, is over the
# selection limit: 6 ps under the 110 ps limit, for the change that the
# new routes around it may bring. Clock nets are the clock tree's, which
# has its own margin. The loads over 95 ps are the far ones: one SLVT
# buffer, halfway from the driver to their centre, will drive them, and the
# near loads stay on the driver. A far load with under 30 ps of setup slack
# at SS would lose it to the buffer's delay there. Such a net's buffer goes
# beside the driver instead, so that the driver no longer drives the wire:
# a register, which B keeps, can be too weak for its net, as an SDFHx1
# driving 26 um to two gates at 117.8 ps was (runs/b_7.rst). The buffer's
# own delay is then set against the driver's lighter load, so the tight
# loads' setup slack is compared on the placement estimate before and after
# the changes, and the round fails when one loses more than 1 ps. All of
# the selection is read on the extracted wires, before any change.
set select_slew 104.0
set far_slew 95.0
set far_guard 30.0
set tight_loss 1.0
set slow_nets {}
set guarded {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [worst_slew $iterm])}]
  }
  if {$worst <= $select_slew} continue
  puts [format "slow net %s: %.1f ps, driver %s (%s)" [$net getName] $worst \
    [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
  set far {}
  set x 0.0
  set y 0.0
  set tight {}
  set tight_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[worst_slew $iterm] <= $far_slew} continue
    set pin [pin_of $iterm]
    lappend far [get_full_name $pin]
    lassign [location_um [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    set slack [get_property $pin slack_max]
    if {$slack < $far_guard} {
      lappend tight [format "%s %.1f ps" [get_full_name $pin] $slack]
      lappend tight_pins [get_full_name $pin]
    }
  }
  lassign [location_um [$driver getInst]] driver_x driver_y
  if {[llength $tight]} {
    puts "  far loads with little setup slack, [join $tight {, }]: the buffer goes beside the driver"
    lappend guarded {*}$tight_pins
    set x $driver_x
    set y $driver_y
  } else {
    set x [expr {($driver_x + $x / [llength $far]) / 2.0}]
    set y [expr {($driver_y + $y / [llength $far]) / 2.0}]
  }
  lappend slow_nets [list [$net getName] $far $x $y]
}
puts "[llength $slow_nets] nets with a load over $select_slew ps to buffer"

# Find the failing setup endpoints and the repeater runs that end at them
# A repeater run is the chain of single-load buffers that ends at the
# endpoint's pin. The first round's slew repair strung it on a long net.
set setup_select 0.0
set runs {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_select] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$block findInst [db_name [string range $name 0 [expr {$slash - 1}]]]]
    if {[lindex $cells end] ne $inst} {
      lappend cells $inst
    }
  }
  # The path's last cell is the endpoint's register; walk back from it
  set run {}
  for {set index [expr {[llength $cells] - 2}]} {$index > 0} {incr index -1} {
    set inst [lindex $cells $index]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set run_net [[$inst findITerm Y] getNet]
    if {[llength [$run_net getITerms]] != 2} break
    set run [linsert $run 0 $inst]
  }
  set driver [lindex $cells [expr {[llength $cells] - 2 - [llength $run]}]]
  puts [format "setup endpoint %s: %.1f ps, %d repeaters after %s (%s)" $endpoint \
    [get_property $path slack] [llength $run] [$driver getName] [[$driver getMaster] getName]]
  if {[llength $run] >= 2} {
    lappend runs [list $endpoint $driver $run]
  }
}

# Find the hold endpoints with no cell to slow
# An endpoint under this margin at either corner, on the extracted wires,
# gets a delay buffer on its own pin, when the pin keeps enough setup slack
# for the buffer's delay. The margin is over the hold swaps' 2 ps, for the
# difference between this extraction and sign-off's and the new wire to
# the buffer. Endpoints that the swaps can mend are mended here all the
# same: the buffer costs no route of another net, and the swaps touch
# nothing that the routes carry.
set hold_select 3.0
set hold_setup_guard 60.0
# The paths' names and slacks are taken first: a later timing query leaves
# the path objects invalid.
set hold_found {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_select] {
  lappend hold_found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set hold_pins {}
foreach entry $hold_found {
  lassign $entry name hold_slack
  set pin [sta::find_pin $name]
  if {[string first / $name] < 0} {
    puts "hold endpoint $name left: a port, whose budget the constraints give"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $hold_setup_guard} {
    puts [format "hold endpoint %s: %.1f ps, left: %.1f ps of setup slack" $name $hold_slack $setup]
    continue
  }
  puts [format "hold endpoint %s: %.1f ps, setup slack %.1f ps" $name $hold_slack $setup]
  lappend hold_pins $name
}
puts "[llength $hold_pins] hold endpoints under $hold_select ps to delay"

# Take the estimate's view of the same paths before the changes
# The changed nets have no extracted wires until they are routed, so the
# changes are judged on the placement estimate, against the same estimate
# of the unchanged database.
estimate_parasitics -placement
report_stage b_5_round2_estimate_before
foreach entry $runs {
  lassign $entry endpoint
  puts [format "estimate before: %s %.1f ps" $endpoint [get_property [get_pins $endpoint] slack_max]]
}
set guarded_before {}
foreach name $guarded {
  set slack [get_property [sta::find_pin $name] slack_max]
  dict set guarded_before $name $slack
  puts [format "estimate before: %s %.1f ps" $name $slack]
}

eco_record
global_route -start_incremental

# Buffer each slow net by its far loads
set slew_buffer BUFx4f_ASAP7_75t_SL
set buffered 0
foreach entry $slow_nets {
  lassign $entry name far x y
  set pins {}
  foreach pin_name $far {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      error "no timing pin $pin_name"
    }
    lappend pins $pin
  }
  set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name eco2_slew -net_name eco2_slew_net]
  incr buffered
  puts [format "slow net %s: %d far loads behind %s at (%.1f, %.1f)" $name [llength $far] \
    [get_full_name $buffer] $x $y]
}
puts "$buffered slow nets buffered"

# Delay each hold endpoint by a buffer on its own pin, beside its register
set hold_buffer HB1xp67_ASAP7_75t_R
set delayed 0
foreach name $hold_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no timing pin $name"
  }
  set slash [string last / $name]
  set inst [$block findInst [db_name [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    error "no cell for hold endpoint $name"
  }
  lassign [location_um $inst] x y
  set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] -location [list $x $y] \
    -buffer_name eco2_hold -net_name eco2_hold_net]
  incr delayed
  puts [format "hold endpoint %s: behind %s at (%.1f, %.1f)" $name [get_full_name $buffer] $x $y]
}
puts "$delayed hold endpoints delayed"

# Shorten each repeater run to one strong buffer by its driver
# The run's first buffer becomes a BUFx12f and moves next to the driver;
# the others leave the net, whose loads the first buffer then drives. A
# net that one strong buffer drives from its start is faster than the two
# weak repeaters: the wire's own delay grows with its length squared, but
# the two BUFx3 cost 53 ps in cells against about 25 ps for one BUFx12f.
set run_master BUFx12f_ASAP7_75t_SL
if {[info exists ::env(ROUND2_RUN_MASTER)]} {
  set run_master $::env(ROUND2_RUN_MASTER)
}
set removed 0
foreach entry $runs {
  lassign $entry endpoint driver run
  set first [lindex $run 0]
  # The resizer takes the buffers out and keeps the timer's parasitics in
  # step: taking them out by odb stopped the next insert_buffer with
  # EST-0104. remove_buffers with no cell found would take out every buffer
  # of the design, so each one is found first, and the count checked.
  foreach inst [lrange $run 1 end] {
    set name [$inst getName]
    set cell [get_cells [get_name_of $inst]]
    if {[llength $cell] != 1} {
      error "repeater $name not found by the timer"
    }
    set before [llength [$block getInsts]]
    remove_buffers $cell
    set after [llength [$block getInsts]]
    if {$after != $before - 1} {
      error "taking out $name changed the cell count from $before to $after"
    }
    incr removed
    puts "repeater $name taken out"
  }
  $first swapMaster [[ord::get_db] findMaster $run_master]
  lassign [$driver getLocation] x y
  $first setLocation $x $y
  puts "repeater [$first getName] is now $run_master at [location_um $driver]"
}
puts "$removed repeaters taken out of [llength $runs] runs"

# Legalize the changes and take the wires off their nets
estimate_parasitics -placement
eco_legalize [concat $fixed $clock_cells]
eco_report "revision B ECO round 2"
eco_unroute

# Route the neighbours' signal nets again too
# In the first round, the router's violations stuck where a changed net met
# a neighbour's held wires (runs/b_3.rst), and a second pass of about an
# hour and a quarter was needed to route those neighbours. Here the changes
# are few, so the signal nets of every cell within 1 um of a changed cell,
# in its row or the rows above and below, lose their wires from the start.
# Clock nets keep theirs.
set changed {}
foreach inst [$block getInsts] {
  if {[eco_cell_changed $inst]} {
    lappend changed $inst
  }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach [expr {$dbu * 1}]
set neighbour_nets [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - $reach}]
  set x_max [expr {[$box xMax] + $reach}]
  set y_min [expr {[$box yMin] - $row_height}]
  set y_max [expr {[$box yMax] + $row_height}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] <= $x_min || [$other_box xMin] >= $x_max} continue
    if {[$other_box yMax] <= $y_min || [$other_box yMin] >= $y_max} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      dict set neighbour_nets [$net getName] $net
    }
  }
}
set unrouted 0
dict for {name net} $neighbour_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "[llength $changed] changed cells: $unrouted neighbour nets route again"
global_route -end_incremental -congestion_report_file $reports/b_5_round2_congestion.rpt
global_connect
check_supplies

# Judge the changes on the placement estimate
estimate_parasitics -placement
report_stage b_5_round2_estimate_after
foreach entry $runs {
  lassign $entry endpoint
  puts [format "estimate after: %s %.1f ps" $endpoint [get_property [get_pins $endpoint] slack_max]]
}
foreach name $hold_pins {
  puts [format "estimate after: %s hold %.1f ps" $name [get_property [get_pins $name] slack_min]]
}
set lost {}
dict for {name before} $guarded_before {
  set after [get_property [sta::find_pin $name] slack_max]
  puts [format "estimate after: %s %.1f ps" $name $after]
  if {$after < $before - $tight_loss} {
    lappend lost [format "%s %.1f ps to %.1f ps" $name $before $after]
  }
}
if {[llength $lost]} {
  error "a buffer beside its driver cost a tight load over $tight_loss ps of setup slack: [join $lost {, }]"
}
write_db $build/$output.odb
