# Hand-off views

set corner ss
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
set corner_names {ss slow tt typical ff fast}
if {![dict exists $corner_names $corner]} {
  error "corner $corner is not one of [dict keys $corner_names]"
}

set started [clock seconds]

# Read one corner's libraries
# Each corner gets a session of its own. With several corners loaded, the
# timing model of the fast corner takes the slow clock-to-output delays.
set flow_corners [list [dict get $corner_names $corner]]
source flow/setup.tcl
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
puts "writing the $corner views of $database into $views as $name"

# Join each mode's constraints with the revision's own
# Revision B reads its limits after each mode's file, so its views carry one
# file a mode with both.
proc mode_constraints {sdc} {
  set files [list $sdc]
  if {[info exists ::env(REVISION_SDC)]} {
    lappend files $::env(REVISION_SDC)
  }
  set text {}
  foreach file $files {
    if {![file exists $file]} {
      error "missing constraints $file"
    }
    set source [open $file]
    append text [read $source]
    close $source
  }
  return $text
}
set func_text [mode_constraints constraints/vtx_engine_func.sdc]
set shift_text [mode_constraints constraints/vtx_engine_shift.sdc]
open_stage $database
set block [ord::get_db_block]
proc step_done {what} {
  global started
  puts "$what, [expr {[clock seconds] - $started}] s"
}

# Write the views that no corner changes, in the slow corner's session
if {$corner eq "ss"} {
  # Leave taps, fill and decap out of the netlist
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set type [$master getType]
      if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$name.v
  step_done "netlist written"

  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  step_done "abstract LEF written"

  foreach {mode text} [list func $func_text shift $shift_text] {
    set target [open $views/${name}_$mode.sdc w]
    puts -nonewline $target $text
    close $target
  }
  step_done "constraints written"
}

# Drop the ports' driving cell from the functional constraints
# write_timing_model would count the driver of the clock port into every
# arc of the model, and the top's own drivers into this block are timed at
# the top.
set lines [split $func_text \n]
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "the functional constraints set no driving cell to drop"
}
set model_sdc $build/views_$corner.sdc
set target [open $model_sdc w]
puts $target [join $kept \n]
close $target

# Time the functional mode before the parasitics are read
# The constraints hold scan_en and test_mode low only under SIGNOFF_MODE, as
# sign-off times this mode. Without it the model would carry the test-mode
# reset bypass and the scan paths as functional arcs. A load that the
# constraints set after read_spef is timed wrongly.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints $model_sdc

# Extract the routed wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "$database has no routed nets to extract"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${name}_$corner.spef
step_done "parasitics of $routed nets extracted"

# Read the parasitics back and stop on any name the design lacks
# A net that the timer cannot find keeps no parasitics in the timing model.
utl::teeStringBegin
read_spef $views/${name}_$corner.spef
set log [utl::teeStringEnd]
set unread [regexp -all -line {^\[WARNING STA-16\d\d\]} $log]
if {$unread} {
  error "$unread lines of ${name}_$corner.spef name nets or pins that the design lacks"
}
step_done "parasitics read back"

# Write the timing model of the functional mode
write_timing_model -library_name ${name}_$corner -cell_name $design $views/${name}_$corner.lib
step_done "timing model written"
