# Hand-off view read-back

set design vtx_engine
set build build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set views $build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
set name $design
if {[info exists ::env(VIEWS_NAME)]} {
  set name $::env(VIEWS_NAME)
}
set corners {ss tt ff}
if {[info exists ::env(VIEW_CORNERS)]} {
  set corners $::env(VIEW_CORNERS)
}
set work $build/check_views
if {[info exists ::env(CHECK_VIEWS_WORK)]} {
  set work $::env(CHECK_VIEWS_WORK)
}
set script [file normalize [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7

# Tolerance between the model and the block, in ps
# A disagreement below revision A's hold uncertainty is absorbed by the
# margin that the constraints already keep at every register.
set tolerance 5.0

# Library views of one corner
proc corner_liberty_files {corner} {
  global platform
  set process [dict get {ss SS tt TT ff FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  lappend files \
    $platform/lib/NLDM/fakeregfile_64x64.lib \
    $platform/lib/NLDM/fakeregfile_128x64.lib
  return $files
}

# Launch every input at time 0
# write_timing_model launches each input with no clock. The timer reports
# no check from such an input, so a virtual clock stands in, which no
# exception names.
proc launch_inputs {} {
  create_clock -name port_clock -period 20000
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[sta::port_direction $port] eq "output"} {
      lappend outputs $pin
    } elseif {![sta::is_clock_src $pin]} {
      lappend inputs $port
    }
  }
  set_input_delay 0 -clock port_clock $inputs
  return [list $inputs $outputs]
}

# Compute each input's setup and hold as the timing model does
# For each clock edge the model takes the largest of data delay minus clock
# latency plus setup, or clock latency minus data delay plus hold, over
# every register that the input reaches. The path's own arrival leaves out
# the offset of the launch edge.
proc input_figures {inputs} {
  set figures {}
  foreach port $inputs {
    set port_name [get_full_name $port]
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from $port -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} continue
        set clock "[get_name [$edge clock]] [$edge transition]"
        set arrival [[$end path] arrival]
        set latency [$end target_clk_delay]
        set check [$end margin]
        if {[$end min_max] eq "max"} {
          set kind setup
          set value [expr {($arrival - $latency + $check) * 1e12}]
        } else {
          set kind hold
          set value [expr {($latency - $arrival + $check) * 1e12}]
        }
        set key [list $kind $port_name $clock $rf]
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
          dict set figures $key $value
        }
      }
    }
  }
  return $figures
}

# Compute each output's latest and earliest arrival after its clock edge
proc output_figures {outputs} {
  set figures {}
  foreach pin $outputs {
    set pin_name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          set found [sta::find_clock $clock]
          if {$found eq "NULL" || $found eq ""} continue
          if {$clock eq "port_clock"} {
            set kind [expr {$side eq "max" ? "through" : "through_min"}]
            set time 0.0
          } else {
            set kind [expr {$side eq "max" ? "output" : "output_min"}]
            set time [$found time [expr {$mark eq "^" ? "rise" : "fall"}]]
          }
          set value [expr {([$path arrival] - $time) * 1e12}]
          set key [list $kind $pin_name "$clock $mark" $rf]
          if {![dict exists $figures $key]} {
            dict set figures $key $value
          } elseif {$side eq "max" && $value > [dict get $figures $key]} {
            dict set figures $key $value
          } elseif {$side eq "min" && $value < [dict get $figures $key]} {
            dict set figures $key $value
          }
        }
        $paths finish
      }
    }
  }
  return $figures
}

# Run a reading command and stop on any warning
proc quietly {args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$args: $message"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $log]
  if {[llength $warnings]} {
    error "$args gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Stop when a driver with loads has no parasitics
# Unread inputs, unused memory outputs and the clock tree's load cells drive
# no net with a load, so they have nothing to annotate.
proc unannotated_loads {label} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set open 0
  set drivers 0
  set partial ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} continue
    set pin_name [string trim $line]
    if {$pin_name eq ""} continue
    if {$partial ne ""} {
      puts "$label: $pin_name reaches only some of its loads in the SPEF"
      incr open
      continue
    }
    incr drivers
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "the annotation report names $pin_name, which the netlist lacks"
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set connected 0
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      $iterator next
      incr connected
    }
    $iterator finish
    if {$connected > 1} {
      puts "$label: $pin_name drives a net without parasitics"
      incr open
    }
  }
  if {$open} {
    error "$open drivers with loads have no parasitics in the SPEF"
  }
  puts "$label: $drivers unannotated drivers, none with a load"
}

# Read one mode's constraints as they are handed over
# The netlist stands alone, as the chip reads it, so every name in the file
# must exist in it. No environment or flow variable is set: the file must
# give the mode by itself. The session writes what it read as OpenSTA
# writes it back, with the clocks, their propagation and the case analysis
# on the test and reset ports.
proc handoff_session {label mode corner} {
  global work design
  if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::clock_tree_built]} {
    error "the hand-off constraints must be read without SIGNOFF_MODE or clock_tree_built"
  }
  foreach file [corner_liberty_files $corner] {
    read_liberty $file
  }
  quietly read_verilog $::env(CHECK_VIEWS_NETLIST)
  quietly link_design $design
  quietly read_sdc $::env(CHECK_VIEWS_SDC)
  set clocks {}
  set ideal {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
    if {![get_property $clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  set cases {}
  foreach port {scan_en test_mode rst_n ring_rst_n} {
    dict set cases $port [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  }
  write_sdc -no_timestamp $work/${corner}_handoff_$mode.sdc
  puts "$label: [file tail $::env(CHECK_VIEWS_SDC)] read without warnings, clocks [join [lsort $clocks] {, }]"
  set file [open $work/${corner}_handoff_$mode.txt w]
  puts $file [list clocks [lsort $clocks] ideal $ideal cases $cases]
  close $file
}

# Read one mode's constraints as sign-off reads them
# The block's own files, with SIGNOFF_MODE set and the clock tree built,
# after the corner's parasitics, so that each budget's origin is picked as
# at that corner. The session writes what it read, the origin that it
# picked for each clock, the mean over the clock's registers, and the
# latency of every register that can be an origin (its clock pin takes the
# clock upright), as at_mean_arrival ranks them.
proc reference_session {label mode corner} {
  global work design
  foreach file [corner_liberty_files $corner] {
    read_liberty $file
  }
  quietly read_verilog $::env(CHECK_VIEWS_NETLIST)
  quietly link_design $design
  quietly read_spef $::env(CHECK_VIEWS_SPEF)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  foreach file $::env(CHECK_VIEWS_SOURCES) {
    quietly read_sdc $file
  }
  quietly read_spef $::env(CHECK_VIEWS_SPEF)
  write_sdc -no_timestamp $work/${corner}_reference_$mode.sdc
  set origins {}
  foreach {clock handoff_pin} $::env(CHECK_VIEWS_ORIGINS) {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
      error "$clock has no propagated latency at one corner"
    }
    set mean [lindex [dict values $means] 0]
    set signoff_pin [get_full_name [lindex [at_mean_arrival $clock] 3]]
    set registers {}
    dict for {pin corners} $pins {
      set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $at $clock]} {
        dict set registers [get_full_name $pin] [expr {[lindex [dict values [dict get $at $clock]] 0] * 1e12}]
      }
    }
    foreach pin [list $signoff_pin $handoff_pin] {
      if {![dict exists $registers $pin]} {
        error "$pin is no register clock pin of $clock"
      }
    }
    dict set origins $clock [list mean [expr {$mean * 1e12}] signoff_pin $signoff_pin \
      handoff_pin $handoff_pin registers $registers]
  }
  puts "$label: [llength $::env(CHECK_VIEWS_SOURCES)] files read as sign-off reads them"
  set file [open $work/${corner}_reference_$mode.txt w]
  puts $file [list origins $origins]
  close $file
}

# Time one corner in an OpenSTA session of its own
# The block is its netlist and SPEF on the kit's libraries, the model is
# the view's Liberty inside a wrapper with the same ports. Both read the
# same constraints and write their figures for the comparison.
proc timing_session {role corner} {
  global work design
  set started [clock seconds]
  set label "$corner $role"
  foreach id {1212 1140 1111} {
    sta::suppress_msg $id
  }
  if {[regexp {^(handoff|reference)_(func|shift)$} $role -> kind mode]} {
    ${kind}_session $label $mode $corner
    return
  }
  if {$role eq "block"} {
    foreach file [corner_liberty_files $corner] {
      read_liberty $file
    }
    quietly read_verilog $::env(CHECK_VIEWS_NETLIST)
    quietly link_design $design
  } else {
    quietly read_liberty $::env(CHECK_VIEWS_LIBERTY)
    quietly read_verilog $work/wrapper.v
    quietly link_design ${design}_wrapper
  }
  puts "$label: linked, [expr {[clock seconds] - $started}] s"

  # Time the functional mode as the model was written
  quietly read_sdc $work/check_func.sdc
  lassign [launch_inputs] inputs outputs
  if {$role eq "block"} {
    quietly read_spef $::env(CHECK_VIEWS_SPEF)
    unannotated_loads $label
    puts "$label: parasitics read, [expr {[clock seconds] - $started}] s"
  }

  set figures [input_figures $inputs]
  puts "$label: [dict size $figures] input arcs, [expr {[clock seconds] - $started}] s"
  set figures [dict merge $figures [output_figures $outputs]]
  puts "$label: [dict size $figures] arcs in all, [expr {[clock seconds] - $started}] s"
  set file [open $work/${corner}_$role.txt w]
  puts $file $figures
  close $file
  if {$role eq "block"} {
    derated_figures $label $figures $inputs $outputs
  }
}

# Measure what the block's derates add to the model's arcs
# The model leaves the derates out, and the chip's own derates reach only
# its clock-to-output arcs, so these figures go to the integration notes.
# The mean clock arrival is the origin of the block's port budgets.
proc derated_figures {label figures inputs outputs} {
  global work
  quietly read_sdc $work/check_derates.sdc
  source /opt/signoff/sdc.tcl
  set arrivals {}
  foreach clock {core_clk ring_clk} {
    lappend arrivals [format "%.1f ps for %s" [mean_clock_arrival $clock] $clock]
  }
  puts "$label: mean clock arrival [join $arrivals { and }], not judged"
  set derated [dict merge [input_figures $inputs] [output_figures $outputs]]
  set added {setup 0.0 hold 0.0 output 0.0}
  dict for {key value} $derated {
    set kind [lindex $key 0]
    if {![dict exists $added $kind] || ![dict exists $figures $key]} continue
    dict set added $kind [expr {max([dict get $added $kind], $value - [dict get $figures $key])}]
  }
  puts [format "%s: derates add up to %.1f ps to input setup, %.1f ps to input hold and %.1f ps to clock to output, not judged" \
    $label [dict get $added setup] [dict get $added hold] [dict get $added output]]
}

if {[info exists ::env(CHECK_VIEWS_ROLE)]} {
  timing_session $::env(CHECK_VIEWS_ROLE) $::env(CHECK_VIEWS_CORNER)
  exit 0
}

# Everything below runs in the OpenROAD session that drives the check
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc finish {} {
  global failures
  if {$failures} {
    puts "check-views: FAIL ($failures misses)"
    exit 1
  }
  puts "check-views: PASS"
  exit 0
}

file mkdir $work
set netlist $views/$name.v
set lef $views/$name.lef
set func_sdc $views/${name}_func.sdc
set shift_sdc $views/${name}_shift.sdc
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set def $build/6_final.def
if {[info exists ::env(CHECK_VIEWS_DEF)]} {
  set def $::env(CHECK_VIEWS_DEF)
}
set liberty {}
set spef {}
foreach corner $corners {
  if {$corner ni {ss tt ff}} {
    fail "corner $corner is not one of ss, tt and ff"
    finish
  }
  dict set liberty $corner $views/${name}_$corner.lib
  dict set spef $corner $views/${name}_$corner.spef
}
puts "checking the views $name in $views at [join $corners {, }]"

# Stop on a missing view
set missing 0
foreach file [list $netlist $lef $func_sdc $shift_sdc $tech_lef $def {*}[dict values $liberty] {*}[dict values $spef]] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "missing or empty $file"
    incr missing
  }
}
if {$missing} {
  finish
}

# Plant the faults of the bad copy
# The copy loses the LEF pin of vtx_tlast, and the slow Liberty's
# clock-to-output of vtx_tvalid is scaled by 1.25. Netlist and SPEF stay.
if {[info exists ::env(CHECK_VIEWS_BAD)] && $::env(CHECK_VIEWS_BAD)} {
  set bad $work/bad
  file mkdir $bad
  set source [open $lef]
  set text [read $source]
  close $source
  if {![regsub {\n  PIN vtx_tlast\n.*?\n  END vtx_tlast\n} $text "\n" text]} {
    error "$lef has no pin vtx_tlast to remove"
  }
  set lef $bad/$name.lef
  set target [open $lef w]
  puts -nonewline $target $text
  close $target

  set corner [lindex $corners 0]
  set source [open [dict get $liberty $corner]]
  set text [read $source]
  close $source
  set start [string first {pin("vtx_tvalid")} $text]
  if {$start < 0 || ![regexp -start $start -indices {cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([^"]*)"\)} $text -> span]} {
    error "[dict get $liberty $corner] has no clock-to-output table for vtx_tvalid"
  }
  set scaled {}
  foreach value [split [string range $text {*}$span] ,] {
    lappend scaled [format %.5f [expr {$value * 1.25}]]
  }
  set text [string replace $text {*}$span [join $scaled ,]]
  dict set liberty $corner $bad/${name}_$corner.lib
  set target [open [dict get $liberty $corner] w]
  puts -nonewline $target $text
  close $target
  puts "planted faults in $bad: no LEF pin for vtx_tlast, vtx_tvalid clock-to-output at $corner scaled by 1.25"
}

# Read the ports of the netlist
# The module header lists every port before the first wire.
set ports {}
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*wire\s} $line] || [regexp {^\s*\S+\s+\S+\s*\($} $line]} break
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;} $line -> direction high low port]} {
    dict set ports $port [list $direction $high $low]
  }
}
close $source
set bits {}
dict for {port shape} $ports {
  lassign $shape direction high low
  if {$high eq ""} {
    dict set bits $port $direction
  } else {
    for {set i [expr {min($high, $low)}]} {$i <= max($high, $low)} {incr i} {
      dict set bits "$port\[$i\]" $direction
    }
  }
}
if {![dict size $bits]} {
  fail "$netlist declares no ports"
  finish
}
puts "netlist: [dict size $ports] ports, [dict size $bits] bits"

# Read the die of the layout
set die {}
set source [open $def]
while {[gets $source line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    break
  }
}
close $source
if {![llength $die]} {
  fail "$def has no DIEAREA"
  finish
}

# Read the abstract with the kit's technology
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$lef has no macro $design"
  finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "abstract: %s %.3f x %.3f um, class %s, layout die %.3f x %.3f um" \
  $design $width $height [$master getType] {*}$die]
if {abs($width - [lindex $die 0]) > 0.001 || abs($height - [lindex $die 1]) > 0.001} {
  fail [format "the abstract is %.3f x %.3f um and the die %.3f x %.3f um" $width $height {*}$die]
}

# Check every pin against the netlist and the edge of its interface
proc expected_edge {port} {
  switch -glob $port {
    trk_* { return west }
    vtx_* { return east }
    ring_* { return south }
    default { return north }
  }
}
set pins 0
set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
  set pin_name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          dict lappend supplies $pin_name [[$box getTechLayer] getName]
        }
      }
    }
    continue
  }
  dict set lef_ports $pin_name 1
  if {![dict exists $bits $pin_name]} {
    fail "$name.lef: pin $pin_name is no port of the netlist"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [dict get $bits $pin_name]} {
    fail "$name.lef: pin $pin_name is $direction, the netlist's port [dict get $bits $pin_name]"
  }
  set edges {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[$box xMin] == 0} { lappend edges west }
      if {[$box xMax] == [$master getWidth]} { lappend edges east }
      if {[$box yMin] == 0} { lappend edges south }
      if {[$box yMax] == [$master getHeight]} { lappend edges north }
    }
  }
  set expected [expected_edge $pin_name]
  if {!$shapes} {
    fail "$name.lef: pin $pin_name has no shape"
  } elseif {![llength $edges]} {
    fail "$name.lef: pin $pin_name does not reach the die edge"
  } elseif {$expected ni $edges} {
    fail "$name.lef: pin $pin_name lies on the [lindex $edges 0] edge, its interface on the $expected edge"
  }
  incr pins
}
dict for {bit direction} $bits {
  if {![dict exists $lef_ports $bit]} {
    fail "$name.lef: port $bit of the netlist has no pin"
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supplies $supply] || "M7" ni [dict get $supplies $supply]} {
    fail "$name.lef: supply $supply has no M7 strap"
  }
}
puts "abstract: $pins signal pins on their edges, supplies [dict keys $supplies]"

# Derive the constraints that the model was written from
# The functional constraints lose the ports' driving cell, as the views
# script drops it, and the derates and port delays that write_timing_model
# sets aside. The port budgets against the mean clock arrival need the
# block's registers, which the model does not have. The output load stays,
# so that both read the model's table at the constraints' 10 fF.
set source [open $func_sdc]
set lines [split [read $source] \n]
close $source
set dropped {^\s*(set_driving_cell|set_timing_derate|set_input_delay|set_output_delay)\s}
set kept [lsearch -all -inline -not -regexp $lines $dropped]
if {[llength $kept] == [llength $lines]} {
  fail "$func_sdc has none of the commands that the model sets aside"
  finish
}
set target [open $work/check_func.sdc w]
puts $target [join $kept \n]
close $target
set derates [lsearch -all -inline -regexp $lines {^\s*set_timing_derate\s}]
if {![llength $derates]} {
  fail "$func_sdc sets no derates"
  finish
}
set target [open $work/check_derates.sdc w]
puts $target [join $derates \n]
close $target
puts "constraints: [expr {[llength $lines] - [llength $kept]}] lines of $func_sdc set aside in $work/check_func.sdc"

# Write the wrapper that places the model
set declarations {}
set connections {}
dict for {port shape} $ports {
  lassign $shape direction high low
  if {$high eq ""} {
    lappend declarations "  $direction $port;"
  } else {
    lappend declarations "  $direction \[$high:$low\] $port;"
  }
  lappend connections "    .$port\($port\)"
}
set target [open $work/wrapper.v w]
puts $target "module ${design}_wrapper ([join [dict keys $ports] {, }]);"
puts $target [join $declarations \n]
puts $target "  $design block (\n[join $connections ",\n"]\n  );"
puts $target "endmodule"
close $target

# Run one OpenSTA session and return what it wrote
proc run_session {role corner {sdc ""}} {
  global work script netlist liberty spef
  set ::env(CHECK_VIEWS_ROLE) $role
  set ::env(CHECK_VIEWS_SDC) $sdc
  set ::env(CHECK_VIEWS_CORNER) $corner
  set ::env(CHECK_VIEWS_NETLIST) $netlist
  set ::env(CHECK_VIEWS_LIBERTY) [dict get $liberty $corner]
  set ::env(CHECK_VIEWS_SPEF) [dict get $spef $corner]
  set ::env(CHECK_VIEWS_WORK) $work
  set log $work/${corner}_$role.log
  file delete -force $work/${corner}_$role.txt
  puts "$corner $role: OpenSTA session, log $log"
  set channel [open "|sta -no_init -no_splash -exit [list $script] 2>@1" r]
  set output [open $log w]
  while {[gets $channel line] >= 0} {
    puts $output $line
    if {[regexp "^$corner $role: |^Error" $line]} {
      puts "  $line"
    }
  }
  close $output
  if {[catch {close $channel}] || ![file exists $work/${corner}_$role.txt]} {
    fail "$corner $role: the session stopped, see $log"
    return {}
  }
  set source [open $work/${corner}_$role.txt]
  set figures [read $source]
  close $source
  return $figures
}

# Check each mode's constraints as handed over
# Each file must stand alone. No line may depend on the flow, and read with
# no environment or flow variable set, the file must hold the mode's test
# and reset ports by case analysis, propagate every clock, and give what
# the block's own files give when read as sign-off reads them, at each
# corner: the same commands as OpenSTA writes them back, and budget origins
# whose latency is that of the origin sign-off picks, within the tolerance.
set held {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1 rst_n 1 ring_rst_n 1}}
set sources {}
foreach mode {func shift} {
  set files [list constraints/vtx_engine_$mode.sdc]
  if {[info exists ::env(REVISION_SDC)]} {
    lappend files $::env(REVISION_SDC)
  }
  dict set sources $mode $files
}
unset -nocomplain ::env(SIGNOFF_MODE)
set corner_latency {}
# Comments are left out, and so are words in braces, where Tcl substitutes
# nothing: instance names hold '$' ($_DFF_P_).
set flow_patterns {
  {\$} "a Tcl variable"
  {::env} "an environment variable"
  {info exists} "a test of a variable"
  {^\s*source\s} "a sourced file"
  {at_mean_arrival} "the sign-off command's SDC helper"
  {^\s*(if|else|set|proc|foreach)\M} "a Tcl command"
}
proc sdc_lines {file} {
  set source [open $file]
  set text [read $source]
  close $source
  regsub -all {\\\n\s*} $text { } text
  set lines {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {-reference_pin ORIGIN} line
    lappend lines $line
  }
  return [lsort $lines]
}
set handoff_sdc [dict create func $func_sdc shift $shift_sdc]
if {[info exists ::env(CHECK_VIEWS_BAD)] && $::env(CHECK_VIEWS_BAD)} {
  set source [open $func_sdc]
  set text [read $source]
  close $source
  if {![regsub {\nset_case_analysis 0 \[get_ports scan_en\]\n} $text "\n" text]} {
    error "$func_sdc holds no scan_en at 0 to remove"
  }
  dict set handoff_sdc func $work/bad/[file tail $func_sdc]
  set target [open [dict get $handoff_sdc func] w]
  puts -nonewline $target $text
  close $target
  puts "planted fault in [dict get $handoff_sdc func]: scan_en not held at 0"
}
dict for {mode sdc} $handoff_sdc {
  set label [file tail $sdc]
  set source [open $sdc]
  set text [read $source]
  close $source
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    set bare [regsub -all {\{[^\{\}]*\}} $line {}]
    foreach {pattern what} $flow_patterns {
      if {[regexp $pattern $bare]} {
        fail "$label line $number holds $what: [string trim $line]"
      }
    }
  }
  set origins {}
  foreach {match clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    dict set origins $clock $pin
  }
  if {![dict size $origins]} {
    fail "$label names no register clock pin as a budget origin"
  }
  foreach corner $corners {
    set read [run_session handoff_$mode $corner $sdc]
    if {![dict size $read]} continue
    dict for {port value} [dict get $held $mode] {
      set got [dict get $read cases $port]
      if {$got ne $value} {
        fail "$corner $mode: $label leaves $port at $got, not held at $value"
      }
    }
    foreach clock [dict get $read ideal] {
      fail "$corner $mode: $label leaves clock $clock ideal"
    }
    if {![dict size $origins]} continue
    set ::env(CHECK_VIEWS_SOURCES) [dict get $sources $mode]
    set ::env(CHECK_VIEWS_ORIGINS) $origins
    set reference [run_session reference_$mode $corner]
    if {![dict size $reference]} continue
    set mine [sdc_lines $work/${corner}_handoff_$mode.sdc]
    set theirs [sdc_lines $work/${corner}_reference_$mode.sdc]
    set only_mine [lmap line $mine {expr {$line in $theirs ? [continue] : $line}}]
    set only_theirs [lmap line $theirs {expr {$line in $mine ? [continue] : $line}}]
    foreach line [lrange $only_mine 0 4] {
      fail "$corner $mode: $label gives '$line', which sign-off's reading lacks"
    }
    foreach line [lrange $only_theirs 0 4] {
      fail "$corner $mode: sign-off's reading gives '$line', which $label lacks"
    }
    set extra [expr {max(0, [llength $only_mine] - 5) + max(0, [llength $only_theirs] - 5)}]
    if {$extra} {
      fail "$corner $mode: $extra more commands differ"
    }
    puts "$corner $mode: [llength $mine] commands read back from $label, [llength $theirs] from sign-off's reading, [expr {[llength $only_mine] + [llength $only_theirs]}] differ"
    dict for {clock figures} [dict get $reference origins] {
      dict with figures {
        set handoff [dict get $registers $handoff_pin]
        set signoff [dict get $registers $signoff_pin]
        puts [format "%s %s: %s budgets from %s at %.2f ps; sign-off picks %s at %.2f ps (%.2f ps apart, not judged); mean %.2f ps" \
          $corner $mode $clock $handoff_pin $handoff $signoff_pin $signoff [expr {$handoff - $signoff}] $mean]
        dict set corner_latency $mode $clock $corner [list $mean $registers]
      }
    }
  }

  # Judge each origin over the corners together
  # Sign-off picks the register nearest the mean at each corner on its own,
  # so one file can match its pick at every corner only where one register
  # is nearest at all of them. The hand-off origin must be a register whose
  # largest distance from the mean over the corners is the least that any
  # register has, within 0.1 ps: the view script times the three corners in
  # one session, and its means lie up to 0.04 ps from these sessions' (SS
  # 369.11 ps against 369.07 ps on revision A's third build), so two
  # registers within 0.1 ps of each other can rank either way.
  if {![dict exists $corner_latency $mode]} continue
  dict for {clock by_corner} [dict get $corner_latency $mode] {
    if {[lsort [dict keys $by_corner]] ne {ff ss tt}} {
      fail "$mode: the origin of $clock is judged over ss, tt and ff, and this run read [join [dict keys $by_corner] {, }]"
      continue
    }
    set worst {}
    dict for {corner figures} $by_corner {
      lassign $figures mean registers
      dict for {pin latency} $registers {
        set off [expr {abs($latency - $mean)}]
        if {![dict exists $worst $pin] || $off > [dict get $worst $pin]} {
          dict set worst $pin $off
        }
      }
    }
    set best {}
    dict for {pin off} $worst {
      set seen 0
      dict for {corner figures} $by_corner {
        incr seen [dict exists [lindex $figures 1] $pin]
      }
      if {$seen == [dict size $by_corner] && ($best eq "" || $off < [lindex $best 1])} {
        set best [list $pin $off]
      }
    }
    set chosen [dict get $origins $clock]
    set chosen_off [dict get $worst $chosen]
    puts [format "%s: %s's origin %s lies at most %.2f ps from the mean over %s; the least for any register is %.2f ps (%s)" \
      $mode $clock $chosen $chosen_off [join [dict keys $by_corner] {, }] [lindex $best 1] [lindex $best 0]]
    if {$chosen_off > [lindex $best 1] + 0.1} {
      fail [format "%s: the origin of %s in %s lies %.2f ps from the mean at some corner, where %s lies %.2f ps at most" \
        $mode $clock $label $chosen_off [lindex $best 0] [lindex $best 1]]
    }
  }
}

# Compare the model with the block at each corner
set kinds {setup {input setup} hold {input hold} output {clock to output} through {input to output}}
foreach corner $corners {
  set block [run_session block $corner]
  set model [run_session model $corner]
  if {![dict size $block] || ![dict size $model]} continue

  set worst {}
  set misses {}
  foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
    lassign $key kind port clock rf
    if {![dict exists $kinds $kind]} continue
    if {![dict exists $model $key]} {
      lappend misses "$corner: the block has [dict get $kinds $kind] $port against $clock ($rf) and the model has none"
      continue
    }
    if {![dict exists $block $key]} {
      lappend misses "$corner: the model has [dict get $kinds $kind] $port against $clock ($rf) and the block has none"
      continue
    }
    set model_value [dict get $model $key]
    set block_value [dict get $block $key]
    set difference [expr {$model_value - $block_value}]
    dict incr worst "$kind count"
    if {![dict exists $worst "$kind key"] || abs($difference) > abs([dict get $worst "$kind difference"])} {
      dict set worst "$kind key" $key
      dict set worst "$kind difference" $difference
      dict set worst "$kind model" $model_value
      dict set worst "$kind block" $block_value
    }
    if {abs($difference) > $tolerance} {
      lappend misses [format "%s: %s %s against %s (%s) is %.1f ps in the model and %.1f ps in the block" \
        $corner [dict get $kinds $kind] $port $clock $rf $model_value $block_value]
    }
  }

  # Measure how far the earliest clock-to-output lies below the model's one figure
  set spread 0.0
  set spread_port ""
  dict for {key value} $block {
    lassign $key kind port clock rf
    if {$kind ne "output_min"} continue
    set late_key [list output $port $clock $rf]
    if {[dict exists $model $late_key] && [dict get $model $late_key] - $value > $spread} {
      set spread [expr {[dict get $model $late_key] - $value}]
      set spread_port $port
    }
  }

  puts ""
  puts "$corner: worst disagreement of the model from the block, limit $tolerance ps"
  puts [format "  %-17s %5s  %-18s %-15s %5s %10s %10s %8s" kind arcs port clock data model block diff]
  foreach kind [dict keys $kinds] {
    if {![dict exists $worst "$kind count"]} {
      puts [format "  %-17s %5d" [dict get $kinds $kind] 0]
      continue
    }
    lassign [dict get $worst "$kind key"] kind port clock rf
    puts [format "  %-17s %5d  %-18s %-15s %5s %10.2f %10.2f %8.2f" \
      [dict get $kinds $kind] [dict get $worst "$kind count"] $port $clock $rf \
      [dict get $worst "$kind model"] [dict get $worst "$kind block"] [dict get $worst "$kind difference"]]
  }
  if {$spread_port ne ""} {
    puts [format "  the block's earliest clock to output lies %.1f ps below the model's (%s), not judged" $spread $spread_port]
  }
  foreach kind {setup hold output} {
    if {![dict exists $worst "$kind count"]} {
      lappend misses "$corner: no [dict get $kinds $kind] arc was compared"
    }
  }
  foreach miss [lrange $misses 0 19] {
    fail $miss
  }
  if {[llength $misses] > 20} {
    fail "$corner: [expr {[llength $misses] - 20}] more arcs disagree"
  }
}
finish
