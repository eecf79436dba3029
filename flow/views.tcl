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
source flow/views_common.tcl
puts "writing the $corner views of $database into $views as $name"

# Read the hand-off functional constraints
# flow/views_sdc.tcl writes each mode's file, standing alone, before this
# script runs; the timing model is written from that file.
set func_sdc $views/${name}_func.sdc
if {![file exists $func_sdc]} {
  error "missing hand-off constraints $func_sdc"
}
set source [open $func_sdc]
set func_text [read $source]
close $source
open_stage $database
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
# The hand-off file holds scan_en and test_mode low, as sign-off times this
# mode, so the model carries neither the test-mode reset bypass nor the
# scan paths as functional arcs. A load that the constraints set after
# read_spef is timed wrongly.
read_constraints $model_sdc

# Extract the routed wires
set routed [extract_routed $views/${name}_$corner.spef]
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
