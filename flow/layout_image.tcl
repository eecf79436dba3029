# Final layout shapes for the picture

# Open the database named by the caller
foreach variable {LAYOUT_DB LAYOUT_SHAPES} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
set database $::env(LAYOUT_DB)
if {![file readable $database]} {
  error "cannot read $database"
}
puts "layout image: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}

# Write the outlines
set shapes [open $::env(LAYOUT_SHAPES) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $shapes "design [$block getName] [file tail $database] [$block getDbUnitsPerMicron]"
puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $shapes "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Write each instance with its box and its signal nets
# Clock and supply nets are left out, so that only data connections link cells.
set counts {memory 0 cell 0 fill 0 tap 0 tie 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  set name [string map {\\ {}} [$inst getName]]
  switch [$master getType] {
    BLOCK {
      set kind memory
    }
    CORE_SPACER {
      set kind fill
    }
    CORE_WELLTAP {
      set kind tap
    }
    CORE_TIEHIGH -
    CORE_TIELOW {
      set kind tie
    }
    default {
      set kind cell
    }
  }
  dict incr counts $kind
  if {$kind eq "fill"} {
    puts $shapes "fill $corners"
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getId]
    }
  }
  puts $shapes "$kind $name [$master getName] $corners $nets"
}
puts "layout image: [dict get $counts memory] memories, [dict get $counts cell] cells, [dict get $counts tie] ties, [dict get $counts tap] taps, [dict get $counts fill] fill cells"

# Write the routed wires of the clock nets
# A clock net is one driven by a clock buffer or a clock gate, or one of the clock ports.
set wire_count 0
set unrouted 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set clock 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk ring_clk}} {
      set clock 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]] || [regexp {^(clkbuf|delaybuf)} [$driver getName]]} {
      set clock 1
    }
  }
  if {!$clock} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      puts $shapes "clock [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr wire_count
    }
  }
}
close $shapes
puts "layout image: $wire_count clock wire segments, $unrouted clock nets without a routed wire"

# Stop when a part of the picture would be empty
if {[dict get $counts memory] == 0 || [dict get $counts cell] == 0 || $wire_count == 0} {
  error "$database gives nothing to draw for memories, cells or clock wires"
}
puts "layout image: wrote $::env(LAYOUT_SHAPES)"
