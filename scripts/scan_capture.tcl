# Scan capture timing

set corner $::env(CAPTURE_CORNER)
set corner_names {ss slow ff fast}
if {![dict exists $corner_names $corner]} {
  puts "FAIL  corner $corner is not one of [dict keys $corner_names]"
  exit 1
}
set work $::env(CAPTURE_WORK)

# Read one corner's libraries
# A session holds one corner, so that no latency mixes the slow and fast views.
set flow_corners [list [dict get $corner_names $corner]]
source flow/setup.tcl
foreach file [list $::env(CAPTURE_DB) $::env(CAPTURE_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}
puts "reading $::env(CAPTURE_DB) at $corner"
open_stage $::env(CAPTURE_DB)

# Write the netlist without taps, fill and decap
if {[info exists ::env(CAPTURE_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CAPTURE_NETLIST)
  puts "netlist written to $::env(CAPTURE_NETLIST)"
}

# Read the parasitics and stop on any name that the design lacks
utl::teeStringBegin
read_spef $::env(CAPTURE_SPEF)
set log [utl::teeStringEnd]
set unread [regexp -all -line {^\[WARNING STA-16\d\d\]} $log]
if {$unread} {
  puts "FAIL  $unread lines of $::env(CAPTURE_SPEF) name nets or pins that the design lacks"
  exit 1
}
puts "parasitics read from $::env(CAPTURE_SPEF)"

# Capture mode
# Let both clocks rise at time zero, as one tester pulse on both ports would.
# Set no uncertainty and no derate, so that a negative hold slack is the
# expected time by which the other domain's new value arrives too early.
create_clock -name capture_clk -period 10000 [get_ports clk]
create_clock -name capture_ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
# Hold scan_en low, because every flop takes its functional input in capture.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode high, so that the tester holds both resets from their ports.
set_case_analysis 1 [get_ports test_mode]

# Report the hold check of every path between the domains
foreach {launch capture} {capture_ring_clk capture_clk capture_clk capture_ring_clk} {
  set paths [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  puts "[llength $paths] endpoints from $launch to $capture"
  foreach path $paths {
    set arrival [expr {[$path data_arrival_time] * 1e12}]
    set required [expr {[$path data_required_time] * 1e12}]
    puts [format "HOLD %s %s %.2f %.2f %.2f %s %s" $launch $capture [expr {$arrival - $required}] \
      $arrival $required [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Show the worst path from the ring into the core in full
report_checks -path_delay min -from [get_clocks capture_ring_clk] -to [get_clocks capture_clk] \
  -format full_clock_expanded > $work/worst_race_$corner.rpt
puts "worst path written to $work/worst_race_$corner.rpt"

# Write the delays for the timing simulation
if {[info exists ::env(CAPTURE_SDF)]} {
  write_sdf -divider . -no_timestamp -no_version $::env(CAPTURE_SDF)
  puts "delays written to $::env(CAPTURE_SDF)"
}
puts "CAPTURE TIMING DONE $corner"
