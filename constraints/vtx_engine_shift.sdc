# Vertex engine, scan shift mode

# Clocks
# One tester source drives both clock ports in step. Each port has a clock
# of its own on the same waveform, so that the ring ports count from the
# ring tree's mean arrival, and the two stay timed against each other.
create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name scan_ring_clk -period 10000 [get_ports ring_clk]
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
# Hold both resets deasserted, because the tester keeps them high and static for the whole shift.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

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
set ring_tester [at_mean_arrival scan_ring_clk]
set core_inputs [get_ports {rst_n trk_* scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {vtx_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]

# Core ports against the core clock
set_input_delay {*}$tester -max 2000 $core_inputs
set_input_delay {*}$tester -min 0 $core_inputs
set_output_delay {*}$tester -max 2000 $core_outputs
set_output_delay {*}$tester -min 0 $core_outputs

# Ring ports and the ring end of chain 7 against the ring clock
set_input_delay {*}$ring_tester -max 2000 $ring_inputs
set_input_delay {*}$ring_tester -min 0 $ring_inputs
set_output_delay {*}$ring_tester -max 2000 $ring_outputs
set_output_delay {*}$ring_tester -min 0 $ring_outputs

# Exceptions
# Skip hold from the ring registers into the core. In this mode every flop
# takes its scan input, no chain runs from the ring registers into the
# core, and capture pulses the two clocks in separate cycles.
set_false_path -hold -from [get_clocks scan_ring_clk] -to [get_clocks scan_clk]
