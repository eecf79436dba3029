# Turned memory for the floorplan check

set build build/vtx_engine
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
read_db $build/3_place.odb

# Turn the first memory by 180 degrees in place
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} break
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation $x $y
puts "[$inst getName] turned to [$inst getOrient]"

file mkdir $build/bad
write_db $build/bad/3_place.odb
