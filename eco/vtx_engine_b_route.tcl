# Revision B: detailed route of the ECO

# Opens the database that eco/vtx_engine_b.tcl left after its incremental
# global route, and routes the nets whose wires it took off. The second ECO
# round (eco/vtx_engine_b_round2.tcl) routes its own database with the
# same stage: ROUTE_STAGE_INPUT and ROUTE_STAGE_OUTPUT name the databases,
# ROUTE_STAGE_REPORT the reports' prefix, and ROUTE_STAGE_LIST the list of
# nets to route again from the start ('none' for no list).
source flow/setup.tcl
set route_input 5_2_eco
set route_output 5_3_eco
set route_report b_1
set route_list eco/vtx_engine_b_reroute.txt
if {[info exists ::env(ROUTE_STAGE_INPUT)]} {
  set route_input $::env(ROUTE_STAGE_INPUT)
  set route_output $::env(ROUTE_STAGE_OUTPUT)
  set route_report $::env(ROUTE_STAGE_REPORT)
  set route_list $::env(ROUTE_STAGE_LIST)
}
open_stage $build/$route_input.odb
set_thread_count 8
set reports $build/reports
file mkdir $reports
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# Route the changes
# The router can stop with DRT-1231 on a pin whose access a change took away.
# The nets of that pin's cell then lose their wires too and the route runs
# again, up to three times.
# The neighbours of the changed cells keep their wires. In the first run
# (runs/b_1.rst), 582 violations stood from the 12th iteration on with the
# neighbours' wires held, so the first pass stops after 16 iterations. When
# a pass ends with violations, the nets that its report names lose their
# wires, the neighbours' included, and the route runs again: once more for
# 16 iterations, then once without a limit.
set first_iterations 16

# Route again, from the start, the nets that an earlier run left in violation
# eco/vtx_engine_b_reroute.txt is written by this script's run b_3
# (runs/b_3.rst): each line is 'net NAME' for a net that the router's report
# named after the first pass, or 'cell NAME' for a cell at whose pin the
# router stopped with DRT-1231, all of whose signal nets route again. A name
# that this database lacks (after a route that came out otherwise) is
# counted and left.
proc reroute_listed {file_name} {
  set block [ord::get_db_block]
  set list_file [open $file_name]
  set lines [split [read $list_file] "\n"]
  close $list_file
  set nets [dict create]
  set missing 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(net|cell)\s+(\S+)$} $line -> kind name]} {
      error "$file_name: unparsed line '$line'"
    }
    if {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        incr missing
        continue
      }
      dict set nets $name $net
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set count 0
  dict for {name net} $nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "$file_name: $count listed nets route again, $missing names not in this database"
}
if {$route_list ne "none"} {
  reroute_listed $route_list
}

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
set stopped_cells {}
set cleanups 0
set crashes 0
for {set attempt 1} {1} {incr attempt} {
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
    if {$violations == 0} break
    if {$cleanups == 2} {
      puts "detailed route: $violations violations remain after [expr {$cleanups + 1}] passes"
      break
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
    # The list that a later run may take as eco/vtx_engine_b_reroute.txt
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
    continue
  }
  incr crashes
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
  if {$crashes == 4 || ![llength $pins]} {
    error "detailed route: $message"
  }
  foreach {match pin} $pins {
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
    lappend stopped_cells [$inst getName]
    puts "detailed route attempt $attempt stopped at $pin, whose nets route again"
  }
}
write_db $build/$route_output.odb
