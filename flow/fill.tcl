# Row fill

set flow_corners {slow fast}
source flow/setup.tcl
set input 5_3_eco
if {[info exists ::env(FILL_INPUT)]} {
  set input $::env(FILL_INPUT)
}
open_stage $build/$input.odb

# Fill the rows
# Each threshold voltage has its own rows of implant, so each gets its own fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

write_db $build/5_route.odb
