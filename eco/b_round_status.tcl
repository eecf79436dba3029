# Revision B: what a repair round left, for the decision on another round

# Opens a round's repaired database (STATUS_INPUT) with the extracted wires
# of its last route (STATUS_SPEF), both corners and revision B's
# constraints, as the hold swaps time it, and writes STATUS_INPUT.status:
#   setup_worst, setup_endpoints and setup_tns: the worst slack, and the
#     count and sum of the negative slacks (ps), over both corners
#   hold_worst, hold_endpoints and hold_tns: the same for hold
#   transition_pins: pins over their transition limit
#   met: 1 when nothing is missed, as the last repair judges it
#   one 'short:' line for each shortfall, as the last repair names them
# The round driver (eco/b_rounds.sh) reads it, and refuses a file that
# lacks a figure.

set flow_corners {slow fast}
source flow/setup.tcl
source flow/report.tcl
source flow/eco.tcl
foreach name {STATUS_INPUT STATUS_SPEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
open_stage $build/$::env(STATUS_INPUT).odb
set ::clock_tree_built 1
read_constraints constraints/vtx_engine_func.sdc
read_constraints constraints/vtx_engine_flow.sdc
read_constraints constraints/vtx_engine_b.sdc
foreach corner $flow_corners {
  read_spef -corner $corner $build/$::env(STATUS_SPEF).spef
}

set lines {}
foreach {check label} {max setup min hold} {
  set worst [get_property [lindex [find_timing_paths -path_delay $check -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack] 0] slack]
  set count 0
  set total 0.0
  foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr count
      set total [expr {$total + $slack}]
    }
  }
  lappend lines "${label}_worst [format %.2f $worst]"
  lappend lines "${label}_endpoints $count"
  lappend lines "${label}_tns [format %.2f $total]"
}
set shortfalls [eco_shortfalls]
lappend lines "transition_pins [sta::max_slew_violation_count]"
lappend lines "met [expr {[llength $shortfalls] == 0}]"
foreach line $shortfalls {
  lappend lines "short: $line"
}
set file [open $build/$::env(STATUS_INPUT).status.new w]
puts $file [join $lines \n]
close $file
file rename -force $build/$::env(STATUS_INPUT).status.new $build/$::env(STATUS_INPUT).status
puts [join $lines \n]
