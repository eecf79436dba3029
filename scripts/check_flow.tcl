# Flow check after global placement

source flow/setup.tcl
open_stage $build/3_3_scan_stitch.odb

set failures 0
proc verdict {failed what} {
  global failures
  if {$failed} {
    puts "FAIL  $what"
    incr failures
  } else {
    puts "pass  $what"
  }
}

# Constraints of both modes
# The shift constraints come last, because the timer keeps what one SDC sets when it reads the next.
set failed [catch {read_constraints constraints/vtx_engine_func.sdc} message]
if {$failed} {
  puts $message
}
verdict $failed "the functional constraints name only objects that exist"
set failed [catch {check_constrained} message]
if {$failed} {
  puts $message
}
verdict $failed "every endpoint is constrained in functional mode"
set failed [catch {read_constraints constraints/vtx_engine_shift.sdc} message]
if {$failed} {
  puts $message
}
verdict $failed "the shift constraints name only objects that exist"

# Memories
set problems [check_macros]
foreach problem $problems {
  puts "      $problem"
}
verdict [llength $problems] "memories inside the core, on the grid, in R0 or MY, apart"

# Supplies
# Cells are not yet on their rows, so the grid is checked as at the floorplan.
set failed [catch {check_supplies -floorplanning} message]
if {$failed} {
  puts $message
}
verdict $failed "every supply pin is connected and the grids are whole"

if {$failures} {
  puts "check_flow: $failures checks failed"
  exit 1
}
puts "check_flow: every check passed"
