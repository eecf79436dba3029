# Vertex engine, scan shift mode

# Clocks
# One tester source drives both clock ports, so the core and ring chains shift on one clock.
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan_en high, because every flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so that the tester drives both resets straight from their ports.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the memories by 10%, because the kit gives them only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Electrical
set_max_transition 160 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# Every port against the tester clock
set_input_delay {*}$tester -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 2000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
