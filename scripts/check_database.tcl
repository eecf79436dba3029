# Database of a layout check

# Open the final database, or the one that CHECK_DB names
proc open_check_database {{label ""}} {
  global build
  set database $build/6_final.odb
  if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
  }
  if {![file exists $database]} {
    puts "FAIL  $database is missing"
    exit 1
  }
  puts "reading $database$label"
  open_stage $database
  return [ord::get_db_block]
}

# The corner that CLOCK_CORNER names, ss unless set
proc check_corner {} {
  set corner ss
  if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
  }
  if {$corner ni {ss ff}} {
    puts "FAIL  corner $corner is not one of ss ff"
    exit 1
  }
  return $corner
}

# Read parasitics, and stop on any name that the design lacks
proc read_checked_spef {spef} {
  puts "reading $spef"
  utl::teeStringBegin
  read_spef $spef
  set log [utl::teeStringEnd]
  set unread [regexp -all -line {^\[WARNING STA-16\d\d\]} $log]
  if {$unread} {
    puts "FAIL  $unread lines of $spef name nets or pins that the design lacks"
    exit 1
  }
}

# Extract a routed database into the named file and read it back, or
# estimate a placed one from placement; returns which was done
proc check_wires {block spef} {
  global platform
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {!$routed} {
    puts "no routed nets, so wires are estimated from placement"
    estimate_parasitics -placement
    return "estimated from placement"
  }
  puts "extracting $routed routed nets"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_checked_spef $spef
  return "extracted"
}
