# Settings and steps that the view scripts share
# Sourced after flow/setup.tcl. VIEWS_DB, VIEWS_DIR and VIEWS_NAME override
# the final database, the views folder and the files' name.

set database $build/6_final.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
set views $build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
if {![file exists $database]} {
  error "missing database $database"
}

# Name the files by revision
# Both revisions keep the top module vtx_engine, so only the file and
# library names tell them apart (vtx_engine_b_ss.lib holds cell vtx_engine).
set name $design
if {[info exists ::env(VIEWS_NAME)]} {
  set name $::env(VIEWS_NAME)
}
file mkdir $views

# Extract the routed wires of the open database into a SPEF file, and
# return the number of routed nets
proc extract_routed {spef} {
  global database platform
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    error "$database has no routed nets to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  return $routed
}
