# Hand-off constraints of one mode
#
# Writes NAME_MODE.sdc, a file that a timing run reads on its own: no
# environment or flow variable, no Tcl variable and no file outside it.
# The block's constraints serve the flow and sign-off from one text. This
# script reads them as sign-off does (SIGNOFF_MODE set, clocks propagated,
# the routed block's extracted wires) and writes the text with each flow
# branch resolved by flow/handoff_sdc.tcl, revision B's limits after the
# mode's own, as sign-off reads them.

set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
  error "mode $mode is not one of func and shift"
}
set started [clock seconds]

# Read all three corners' libraries, so that the origin of each budget is
# picked as at_mean_arrival picks it for several corners at once
set flow_corners {slow typical fast}
source flow/setup.tcl
source flow/views_common.tcl

# Join the mode's constraints with the revision's own
set files [list constraints/vtx_engine_$mode.sdc]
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
puts "writing the $mode constraints of $database as $views/${name}_$mode.sdc from [join $files {, }]"

# Time the routed block with its extracted wires, as sign-off does
open_stage $database
set spef $build/views_sdc_$mode.spef
set routed [extract_routed $spef]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set joined $build/views_sdc_$mode.sdc
set target [open $joined w]
puts -nonewline $target $text
close $target
read_constraints $joined
# Annotate each corner: read_spef without -corner reaches the first corner
# only, and the others would time the tree without its wires.
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}
puts "constraints read on $routed extracted nets, [expr {[clock seconds] - $started}] s"

# Write each budget's origin as the register clock pin that at_mean_arrival
# picks here
proc mean_origin {clock} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "at_mean_arrival $clock gave '$words', not a reference pin: the clock is not propagated"
  }
  set pin [sta::get_full_name [lindex $words 3]]
  set means {}
  foreach corner {slow typical fast} {
    lappend means [format "%s %.2f ps" $corner [mean_clock_arrival $clock $corner]]
  }
  puts "origin of the budgets against $clock: $pin; mean arrival [join $means {, }]"
  return $pin
}
source flow/handoff_sdc.tcl
set text [handoff_sdc_text $text mean_origin]

# Write the file, with its origin
set header "# Written by flow/views_sdc.tcl from [join $files {, }] as sign-off reads\n# them in mode $mode, for $database.\n"
set target [open $views/${name}_$mode.sdc w]
puts -nonewline $target "$header\n$text"
close $target
puts "wrote $views/${name}_$mode.sdc, [expr {[clock seconds] - $started}] s"
