# Placement boxes for the picture

source flow/setup.tcl
read_db $build/3_place.odb

# Write each cell's box with its unit, and the die
set block [ord::get_db_block]
set die [$block getDieArea]
set boxes [open $build/reports/3_place_boxes.txt w]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set unit other
  if {[[$inst getMaster] isBlock]} {
    set unit memory
  } else {
    regexp {^([a-z_]+)} [string map {\\ {}} [$inst getName]] -> unit
  }
  puts $boxes "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
puts "boxes written"
