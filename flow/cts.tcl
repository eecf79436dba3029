# Clock tree

set flow_corners {slow fast}
source flow/setup.tcl
source flow/report.tcl
source flow/clock_balance.tcl
open_stage $build/3_place.odb
read_constraints constraints/vtx_engine_func.sdc

# Take the memory clock gates off the clock
# The tree builder puts clock gates on a tree of their own and balances it
# against the registers, which clocked the memories 500 ps after the
# registers in a trial. The memory gates drive one pin each, so they are
# left out of the tree and hung on it afterwards.
set block [ord::get_db_block]
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gates {}
  foreach pin {wclk rclk} {
    set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    [$gate findITerm CLK] disconnect
    lappend gates $gate
  }
  lappend memory_gates $inst $gates
}
puts "[expr {[llength $memory_gates] / 2}] memories' clock gates taken off the clock"

# Build the core and ring trees
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
set ::clock_tree_built 1
read_constraints constraints/vtx_engine_func.sdc
read_constraints constraints/vtx_engine_flow.sdc
estimate_parasitics -placement
report_branches "as built"

# Hang the memories, then the clock gates from the register tree, then
# balance the branches to the ungated registers
# With every gate on the register tree, a path between two branches shares
# the clock path down to the tap, and the timer gives the derate on that
# part back. The memories are fed first, from the nets of the tree
# builder's gate tree, whose taps are spread over the core and arrive early
# enough; what is left of that tree without loads is then removed. The
# memory clocks are trimmed once the branches are balanced.
proc memory_target {} {
  set all {}
  dict for {branch values} [branch_arrivals] {
    lappend all {*}$values
  }
  set target [expr {[mean $all] - 25.0}]
  puts [format "memory clock target: the core registers' mean less 25 ps, %.1f ps" $target]
  return $target
}
set ungated_target [mean [dict get [branch_arrivals] ungated]]
set gates [detach_clock_gates]
puts [format "memory clock target: the ungated registers' mean less 25 ps, %.1f ps" [expr {$ungated_target - 25.0}]]
set memory_drivers [hang_memory_gates $memory_gates [expr {$ungated_target - 25.0}]]
remove_dead_clock_buffers
hang_clock_gates $gates $ungated_target
estimate_parasitics -placement
report_branches "with the gates on the register tree"
balance_to_ungated 8.0
trim_memory_clocks $memory_drivers [memory_target]
# The memory trim moved some branches in a trial, so they are balanced again
balance_to_ungated 8.0
report_branches "balanced"

# Read the constraints again with the tree in place
# The port budgets follow the tree's mean arrival at the registers.
read_constraints constraints/vtx_engine_func.sdc
read_constraints constraints/vtx_engine_flow.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_min_period

# Legalize the tree, then repair both corners
detailed_placement
estimate_parasitics -placement
# Repair slew with a margin for the estimate's error, then setup before
# hold. Hold repair keeps 20 ps of setup, and short scan and memory branches
# take their hold delay on a net of their own.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100
isolate_hold_branches 10.0 60.0
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells to the grid
global_connect
check_supplies

estimate_parasitics -placement
report_stage 4_cts
write_db $build/4_cts.odb
