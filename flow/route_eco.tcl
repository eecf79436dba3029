# Timing repair on the routed database

set flow_corners {slow fast}
source flow/setup.tcl
source flow/report.tcl
source flow/eco.tcl
source flow/clock_balance.tcl

# Revision B runs this stage on the database of its own ECO, named with the
# result in ROUTE_INPUT and ROUTE_OUTPUT, and with its constraints.
set input 5_2_route
set output 5_3_eco
if {[info exists ::env(ROUTE_INPUT)]} {
  set input $::env(ROUTE_INPUT)
  set output $::env(ROUTE_OUTPUT)
}
open_stage $build/$input.odb

# Time both corners on the extracted wires
set ::clock_tree_built 1
read_constraints constraints/vtx_engine_func.sdc
read_constraints constraints/vtx_engine_flow.sdc
if {[info exists ::env(REVISION_SDC)]} {
  read_constraints $::env(REVISION_SDC)
}
foreach corner $flow_corners {
  read_spef -corner $corner $build/$input.spef
}
report_stage [string range $output 0 2]_extracted
eco_record

# Count the routed signal nets, which the stage must leave as they are
proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set routed_before [routed_nets]

# Repair setup by threshold voltage
# A cell swapped for another threshold flavour keeps its place and its pins,
# so the routes stand. Another detailed route of the whole block took over 30
# minutes in a trial and stopped with DRT-1231 on a pin it had not touched.
# The resizer's repair_timing can't serve here: it needs the global router's
# incremental window, and inside it the router destroyed the wires of every
# net on a resized cell (569 nets in the second pass). The swaps are made
# here by odb, and the timer follows them on the extracted parasitics.
#
# The margin of 12 ps covers the difference between this extraction and
# sign-off's (under 2 ps in the passes so far) and leaves the flow's aim of
# about 10 ps at sign-off.
#
# First each gated clock branch is trimmed to the ungated registers on the
# extracted wires, by the threshold flavour of the cells that carry its
# whole clock: the tree was balanced on the placement estimate, and the
# routes moved the branches apart by up to 25 ps. Revision B keeps its clock
# gates, so there only the tap buffers swap.
eco_clock_trim 5.0 [info exists ::env(ECO_KEEP_REGISTERS)] 2.0
eco_setup_swaps 12 8

# Speed up slow nets by threshold voltage
# The limit keeps 10 ps under the specification's 160 ps, for the difference
# between this extraction and sign-off's; revision B gives its own limit.
set slew_limit 150
if {[info exists ::env(ECO_SLEW_LIMIT)]} {
  set slew_limit $::env(ECO_SLEW_LIMIT)
}
eco_slew_swaps $slew_limit

# Revision B keeps every register and clock gate as revision A left it
set block [ord::get_db_block]
if {[info exists ::env(ECO_KEEP_REGISTERS)]} {
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|DLL|ICG)} $master]} continue
    set start [lindex $eco_cell([$inst getName]) 0]
    if {$start ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $start]
      incr kept
    }
  }
  puts "$kept swaps of registers and clock gates undone, which revision B keeps"
}

# Undo the swaps on hold paths under 2 ps
# Setup repair does not guard hold, and a faster cell on a short path can
# break it. Each round undoes every swap on the worst hold path of each
# endpoint under 2 ps, until none is. With the 12 ps setup margin, the
# swaps took hold at FF from +3.9 ps to +0.6 ps on release 1.0's revision A
# when only failing paths were undone.
proc start_master_of {inst} {
  global eco_cell
  return [lindex $eco_cell([$inst getName]) 0]
}
for {set round 1} {$round <= 10} {incr round} {
  set reverted 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 2.0] {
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

# Endpoints still under the margin with no cell left to swap: their capture
# clocks move later one threshold step at a time, the gated branch first and
# then the register's leaf buffer, each step judged on the worst setup
# slack, the shortfall under the margin and hold. On this pass's route the
# one endpoint left at +3.7 ps, an XNOR2x2 at SLVT driving 17.5 fF into
# ingest.convert.term_5[0][165], rose to +12.4 ps with its leaf buffer
# swapped to RVT, and hold at FF to +3.0 ps.
eco_skew_repair 12 2.0 [info exists ::env(ECO_KEEP_REGISTERS)]

# Stop on any change that the routes do not cover
eco_report "route ECO"
if {[eco_unroute] != 0} {
  error "the repair changed nets, which would need new routes"
}
set routed_after [routed_nets]
if {$routed_after != $routed_before} {
  error "$routed_before routed nets before the repair and $routed_after after it"
}
puts "$routed_after routed nets, as before the repair"
report_stage $output
write_db $build/$output.odb
