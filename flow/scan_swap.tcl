# Scan flop swap

source flow/setup.tcl
open_stage $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of the same drive and Vt
# The scan input takes the data net until the chains are stitched, so the
# flop captures the same value whatever scan_en does.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SI] connect [dict get $nets D]
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "$swapped flops swapped for scan flops"

# Check that only the reset synchronizers stay unscanned
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] || [string match SDFH* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(core_reset|ring_reset)\.} $name] && [string match DFFASRHQN* [$master getName]]} {
    incr kept
    continue
  }
  error "$name ([$master getName]) has no scan flop"
}
puts "$kept reset synchronizer flops left unscanned"

# Check that the shift-mode constraints match the scan netlist
read_constraints constraints/vtx_engine_shift.sdc

# Connect the new flops to the grid
global_connect
check_supplies -floorplanning

write_db $build/3_1_scan.odb
