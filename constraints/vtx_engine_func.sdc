# Vertex engine, functional mode

# Clocks
create_clock -name core_clk -period 1039.5 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# The flow leaves scan_en free, so that the shift paths get repaired along
# with the functional ones. Sign-off holds both test inputs low here.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan_en low, because functional mode never shifts.
  set_case_analysis 0 [get_ports scan_en]
  # Hold test_mode low, so that each reset comes through its synchronizer.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Leave test_mode untimed in the flow, because it changes only while the clocks are stopped and its reset bypass would otherwise set the depth of the reset tree.
  set_false_path -from [get_ports test_mode]
}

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
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Track input
set_input_delay {*}$core_outside -max 420 [get_ports trk_*]
set_input_delay {*}$core_outside -min 0 [get_ports trk_*]

# Vertex output
set_output_delay {*}$core_outside -max 520 [get_ports vtx_*]
set_output_delay {*}$core_outside -min 0 [get_ports vtx_*]

# Register ring
set_input_delay {*}$ring_outside -max 8000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 8000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Test ports
set_input_delay {*}$core_outside -max 420 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_outside -max 520 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# Time scan_out[7] to ring_clk, because chain 7 ends on the ring-domain flops.
set_output_delay {*}$ring_outside -max 520 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# Resets
# Bound rst_n instead of budgeting it, because it is asserted asynchronously and its release is synchronized.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Skip removal on rst_n, because the second synchronizer stage absorbs a release near an edge.
set_false_path -hold -from [get_ports rst_n]
# Bound ring_rst_n for the same reason, on the ring synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Skip removal on ring_rst_n for the same reason.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock-domain crossings
# Bound the ring-to-core paths instead of timing them to an edge, because the clocks are asynchronous and each path ends in a two-stage synchronizer or in staging registers that a synchronized request qualifies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound the core-to-ring paths for the same reason, into the acknowledge and reset-status synchronizers and the counter snapshot.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Skip hold from ring to core, because no edge of one clock has a fixed relation to the other.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Skip hold from core to ring for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
