# Functional constraints with a flow branch that the hand-off transform
# does not know: the mode is tested by its value, not by the variable's
# presence, so the branch must stop the transform instead of passing
# into the hand-off file.

create_clock -name core_clk -period 1039.5 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
if {$::env(SIGNOFF_MODE) eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 420 [get_ports trk_*]
