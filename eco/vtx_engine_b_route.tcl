# Revision B: detailed route of the ECO

# Opens the database that eco/vtx_engine_b.tcl left after its incremental
# global route, and routes the nets whose wires it took off. The second ECO
# round (eco/vtx_engine_b_round2.tcl) routes its own database with the
# same stage: ROUTE_STAGE_INPUT and ROUTE_STAGE_OUTPUT name the databases,
# and ROUTE_STAGE_REPORT the reports' prefix.
# Which nets route again comes from this build's own route alone: the
# changed nets, and after a pass the nets that the router's report names.
# No list from an earlier build is read, since the nets of another build of
# revision A have other names and other routes.
source flow/setup.tcl
set route_input 5_2_eco
set route_output 5_3_eco
set route_report b_1
if {[info exists ::env(ROUTE_STAGE_INPUT)]} {
  set route_input $::env(ROUTE_STAGE_INPUT)
  set route_output $::env(ROUTE_STAGE_OUTPUT)
  set route_report $::env(ROUTE_STAGE_REPORT)
}
set attempt_input $route_input
if {[info exists ::env(ROUTE_ATTEMPT_INPUT)]} {
  set attempt_input $::env(ROUTE_ATTEMPT_INPUT)
}
open_stage $build/$attempt_input.odb
set_thread_count 8
set reports $build/reports
file mkdir $reports
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# Route the changes
# Each process runs one attempt of the detailed route; eco/b_route.sh starts
# the next. A router that has stopped with an error keeps what it had
# loaded: an attempt begun again in the same process started from the
# stopped attempt's violations (2,387, 6,356, then 6,841 at its first 10%
# in the second build of revision A) and converged no further, so every
# attempt after the first opens the database in a new process.
# The router can stop with DRT-1231 on a pin whose access a change took away,
# and can name more than one such pin in one stop (the third build of
# revision A, runs/route_6.rst). The nets of each named pin's cell then
# lose their wires too and the route runs again. Up to six stops are
# allowed: on the second build of A the route stopped four times, at a new
# pin each time, and converged between the stops (runs/b_6.rst).
# The neighbours of the changed cells keep their wires. In the first run
# (runs/b_1.rst), 582 violations stood from the 12th iteration on with the
# neighbours' wires held, so the first pass stops after 16 iterations. When
# a pass ends with violations, the nets that its report names lose their
# wires, the neighbours' included, and the route runs again: once more for
# 16 iterations, then once without a limit.
# ROUTE_ATTEMPT_INPUT names the database that the attempt opens (the stage's
# input for the first), and the attempts file keeps one line for each
# attempt that ended short: "crash PIN CELL ..." (each pin that the stop
# named, with its cell) or "cleanup N".
# Exit status: 0 routed, 3 routed short and written as
# ${route_output}_retry.odb for the next attempt, anything else failed.
set first_iterations 16

# The nets that a router report names, by their database names
# The report writes brackets escaped, as the database does, so each source is
# taken as it stands and not read as a Tcl list.
proc route_violation_nets {file_name} {
  set block [ord::get_db_block]
  set nets [dict create]
  set report [open $file_name]
  while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^(inst|obs|iterm|bterm):} $source]} continue
      regsub {^net:} $source {} source
      set net [$block findNet $source]
      if {$net eq "NULL"} {
        error "route report $file_name names $source, which is no net"
      }
      dict set nets $source $net
    }
  }
  close $report
  return [dict values $nets]
}

set block [ord::get_db_block]
set attempts_file $reports/${route_report}_route_attempts.txt

# What the attempts before this one did
set crashes 0
set cleanups 0
set stopped_cells {}
if {$attempt_input ne $route_input} {
  if {![file exists $attempts_file]} {
    error "$attempt_input is a later attempt's input, and $attempts_file is missing"
  }
  set file [open $attempts_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^crash((?: \S+ \S+)+)$} $line -> named]} {
      incr crashes
      foreach {pin cell} [regexp -all -inline {\S+} $named] {
        lappend stopped_cells $cell
      }
    } elseif {[regexp {^cleanup \d+$} $line]} {
      incr cleanups
    } else {
      error "$attempts_file: unparsed line: $line"
    }
  }
  close $file
  if {$crashes + $cleanups == 0} {
    error "$attempt_input is a later attempt's input, and $attempts_file names no attempt"
  }
} else {
  file delete $attempts_file
}
set attempt [expr {$crashes + $cleanups + 1}]

# End this attempt short: write the database for the next one, and its line
proc end_short {line} {
  global build route_output attempts_file
  write_db $build/${route_output}_retry.odb
  set file [open $attempts_file a]
  puts $file $line
  close $file
  exit 3
}

# A round that changed nothing leaves every net routed: its database goes on
# as it is, since a detailed route of the whole block takes over an hour
# even with nothing to route.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "detailed route attempt $attempt on $attempt_input: $unrouted nets to route"
if {$unrouted == 0} {
  if {$attempt > 1} {
    error "attempt $attempt opened $attempt_input with every net routed"
  }
  puts "nothing to route: $route_input goes on as $route_output"
  write_db $build/$route_output.odb
  exit 0
}

set limit {}
if {$cleanups < 2} {
  set limit [list -droute_end_iter $first_iterations]
}
utl::teeStringBegin
set failed [catch {
  detailed_route {*}$limit \
    -output_drc $reports/${route_report}_route_drc.rpt \
    -save_guide_updates \
    -verbose 1
} message]
set log [utl::teeStringEnd]

if {!$failed} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    error "detailed route printed no violation count"
  }
  set violations [lindex $counts end]
  puts "detailed route attempt $attempt: $violations violations"
  # Keep each pass's routes, whatever comes after
  write_db $build/${route_output}_pass.odb
  if {$violations == 0} {
    write_db $build/$route_output.odb
    exit 0
  }
  if {$cleanups == 2} {
    error "detailed route: $violations violations remain after [expr {$cleanups + 1}] passes\
      (reports/${route_report}_route_drc.rpt; the routes are kept as ${route_output}_pass.odb)"
  }
  set nets [route_violation_nets $reports/${route_report}_route_drc.rpt]
  if {![llength $nets]} {
    error "$violations route violations, and the report names no net"
  }
  foreach net $nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr cleanups
  file rename -force $reports/${route_report}_route_drc.rpt $reports/${route_report}_route_drc_pass$cleanups.rpt
  # The nets that route again, for the record
  set listed [open $reports/${route_report}_reroute_pass$cleanups.txt w]
  puts $listed "# Nets in violation after pass $cleanups of eco/vtx_engine_b_route.tcl, and the cells where it stopped"
  foreach cell $stopped_cells {
    puts $listed "cell $cell"
  }
  foreach net $nets {
    puts $listed "net [$net getName]"
  }
  close $listed
  puts "[llength $nets] nets in violation route again"
  end_short "cleanup $cleanups"
}

incr crashes
set pins [lsort -unique [lmap {match pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $log] {set pin}]]
if {$crashes == 7 || ![llength $pins]} {
  error "detailed route: $message"
}
set named {}
foreach pin $pins {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "detailed route: no cell for $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend named $pin [$inst getName]
}
puts "detailed route attempt $attempt stopped at [join $pins {, }], whose cells' nets route again"
end_short "crash [join $named { }]"
