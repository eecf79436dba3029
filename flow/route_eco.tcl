# Timing repair on the routed database

set flow_corners {slow fast}
source flow/setup.tcl
source flow/report.tcl
source flow/eco.tcl
open_stage $build/5_2_route.odb

# Time both corners on the extracted wires
set ::clock_tree_built 1
read_constraints constraints/vtx_engine_func.sdc
read_constraints constraints/vtx_engine_flow.sdc
foreach corner $flow_corners {
  read_spef -corner $corner $build/5_2_route.spef
}
report_stage 5_3_extracted
eco_record

# Repair setup by threshold voltage
# A cell swapped for another threshold flavour keeps its place and its pins,
# so the routes stand. Another detailed route of the whole block took over 30
# minutes in a trial and stopped with DRT-1231 on a pin it had not touched.
# The global router follows the swaps inside its incremental window, without
# which it stops on the first swap (signal 11 in addDirtyNet).
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# Undo every swap but one of threshold voltage
# Only the threshold flavours of one cell share their pin shapes. Sizes of
# one width do not: keeping them left 573 nets open in the second pass.
set block [ord::get_db_block]
set undone 0
foreach inst [$block getInsts] {
  lassign $eco_cell([$inst getName]) master
  set current [[$inst getMaster] getName]
  if {$master eq $current} continue
  if {[regsub {_ASAP7_75t_[A-Z]+$} $master {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $current {}]} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr undone
  }
}
puts "$undone swaps other than of threshold voltage undone"

# Undo the swaps on failing hold paths
# Setup repair does not guard hold, and a faster cell on a short path can
# break it. Each round undoes every swap on the worst hold path of each
# failing endpoint, until none fails.
proc start_master_of {inst} {
  global eco_cell
  return [lindex $eco_cell([$inst getName]) 0]
}
for {set round 1} {$round <= 10} {incr round} {
  set reverted 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set cell_name [regsub -all {([][])} [string range $name 0 [expr {[string last / $name] - 1}]] {\\\1}]
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL" || ![info exists eco_cell([$inst getName])]} continue
      set master [start_master_of $inst]
      if {$master ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr reverted
      }
    }
  }
  puts "hold round $round: $reverted swaps undone"
  if {!$reverted} break
}

# Stop on any change that the routes do not cover
eco_report "route ECO"
if {[eco_unroute] != 0} {
  error "the repair changed nets, which would need new routes"
}
global_route -end_incremental
report_stage 5_3_eco
write_db $build/5_3_eco.odb
