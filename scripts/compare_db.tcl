# Revision B against revision A

source flow/setup.tcl
set change_limit 4.0
set database_a $build/6_final.odb
if {[info exists ::env(COMPARE_A_DB)]} {
  set database_a $::env(COMPARE_A_DB)
}
if {![file exists $database_a]} {
  puts "FAIL  $database_a is missing"
  exit 1
}
puts "reading revision A from $database_a"
open_stage $database_a
set block_a [ord::get_db_block]

# Move one flop by one site and write the copy
# This derives a database that must fail, to show that the check can.
if {[info exists ::env(COMPARE_WRITE_BAD)]} {
  set site_width [[[lindex [$block_a getRows] 0] getSite] getWidth]
  foreach inst [$block_a getInsts] {
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm QN] ne "NULL"} break
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  puts "fault: flop [$inst getName] moved from $x to [expr {$x + $site_width}]"
  file mkdir [file dirname $::env(COMPARE_WRITE_BAD)]
  write_db $::env(COMPARE_WRITE_BAD)
  puts "written to $::env(COMPARE_WRITE_BAD)"
  exit 0
}

# Open revision B beside revision A
if {![info exists ::env(COMPARE_B_DB)]} {
  puts "FAIL  COMPARE_B_DB names no database of revision B"
  exit 1
}
set database_b $::env(COMPARE_B_DB)
if {![file exists $database_b]} {
  puts "FAIL  $database_b is missing"
  exit 1
}
puts "reading revision B from $database_b"
set db_b [odb::dbDatabase_create]
odb::read_db $db_b $database_b
set block_b [[$db_b getChip] getBlock]

# Find the clock ports from the functional constraints
read_constraints constraints/vtx_engine_func.sdc
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Find revision A's clock network
# Buffers, inverters and clock gates pass the clock on, and they are the
# clock cells. Their pins on clock nets are clock pins.
puts "tracing the clock network of revision A"
set clock_nets {}
set clock_cells {}
foreach port_name [lsort -unique $clock_ports] {
  set port [$block_a findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL  clock port $port_name is missing from revision A"
    exit 1
  }
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master] &&
          !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "[dict size $clock_nets] clock nets, [dict size $clock_cells] clock cells"

# Record every cell but fill
proc cell_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] $inst]
  }
  return $table
}

# Record the connections of a net
proc net_connections {net} {
  set connections {}
  foreach iterm [$net getITerms] {
    lappend connections "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach port [$net getBTerms] {
    lappend connections [$port getName]
  }
  return [lsort $connections]
}

# Compare the cells by name
puts "comparing cells"
set cells_a [cell_table $block_a]
set cells_b [cell_table $block_b]
set failures {}
set added {}
set removed {}
set moved {}
set resized {}
set standard_cells 0
dict for {name record} $cells_a {
  lassign $record master_a x_a y_a orient_a inst_a
  set type [[$inst_a getMaster] getType]
  set kind cell
  if {[[$inst_a getMaster] isBlock]} {
    set kind memory
  } elseif {[dict exists $clock_cells $name]} {
    set kind "clock cell"
  } elseif {[[$inst_a getMaster] isSequential]} {
    set kind flop
  }
  set frozen [expr {$kind in {memory flop}}]
  set clock_cell [expr {$kind eq "clock cell"}]
  if {![[$inst_a getMaster] isBlock] && $type ni {CORE_WELLTAP CORE_ANTENNACELL} && ![string match ENDCAP* $type]} {
    incr standard_cells
  }
  if {![dict exists $cells_b $name]} {
    lappend removed $name
    if {$frozen || $clock_cell} {
      lappend failures "$kind $name ($master_a) is removed"
    }
    continue
  }
  lassign [dict get $cells_b $name] master_b x_b y_b orient_b inst_b
  if {$master_b ne $master_a} {
    lappend resized $name
    if {$frozen} {
      lappend failures "$kind $name changed from $master_a to $master_b"
    } elseif {$clock_cell} {
      set cell_a [get_lib_cells -quiet $master_a]
      set cell_b [get_lib_cells -quiet $master_b]
      if {$cell_a eq "" || $cell_b eq "" || ![sta::equiv_cells $cell_a $cell_b]} {
        lappend failures "clock cell $name changed from $master_a to $master_b, which has another function"
      }
    }
  }
  if {$x_b != $x_a || $y_b != $y_a || $orient_b ne $orient_a} {
    lappend moved $name
    if {$frozen || $clock_cell} {
      lappend failures "$kind $name moved from ($x_a, $y_a) $orient_a to ($x_b, $y_b) $orient_b"
    }
  }
}
dict for {name record} $cells_b {
  if {![dict exists $cells_a $name]} {
    lappend added $name
    set master [[lindex $record end] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend failures "sequential cell or memory $name ([$master getName]) is new in revision B"
    }
  }
}
puts "[llength $added] added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized"

# Compare the clock nets pin by pin
# A clock net keeps exactly its connections, so no clock cell is rewired
# and no cell joins the tree.
puts "comparing [dict size $clock_nets] clock nets"
dict for {net_name -} $clock_nets {
  set net_b [$block_b findNet $net_name]
  if {$net_b eq "NULL"} {
    lappend failures "clock net $net_name is missing from revision B"
    continue
  }
  set connections_a [net_connections [$block_a findNet $net_name]]
  set connections_b [net_connections $net_b]
  if {$connections_a ne $connections_b} {
    set lost {}
    foreach connection $connections_a {
      if {$connection ni $connections_b} {
        lappend lost $connection
      }
    }
    set gained {}
    foreach connection $connections_b {
      if {$connection ni $connections_a} {
        lappend gained $connection
      }
    }
    lappend failures "clock net $net_name is rewired, lost {$lost}, gained {$gained}"
  }
}

# Compare the ports and their pin shapes
proc port_shapes {port} {
  set shapes {}
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

puts "comparing [llength [$block_a getBTerms]] ports"
foreach port_a [$block_a getBTerms] {
  set port_b [$block_b findBTerm [$port_a getName]]
  if {$port_b eq "NULL"} {
    lappend failures "port [$port_a getName] is missing from revision B"
    continue
  }
  if {[port_shapes $port_a] ne [port_shapes $port_b]} {
    lappend failures "port [$port_a getName] has other pin shapes, {[port_shapes $port_a]} against {[port_shapes $port_b]}"
  }
}
foreach port_b [$block_b getBTerms] {
  if {[$block_a findBTerm [$port_b getName]] eq "NULL"} {
    lappend failures "port [$port_b getName] is new in revision B"
  }
}

# List the changes
foreach {label names} [list added $added removed $removed moved $moved resized $resized] {
  foreach name [lrange [lsort $names] 0 19] {
    puts "  $label $name"
  }
  if {[llength $names] > 20} {
    puts "  ... [expr {[llength $names] - 20}] more $label"
  }
}

# Judge the share of cells added or moved
if {$standard_cells == 0} {
  puts "FAIL  no standard cells in revision A"
  exit 1
}
set share [expr {100.0 * ([llength $added] + [llength $moved]) / $standard_cells}]
if {$share >= $change_limit} {
  lappend failures [format "%.2f%% of revision A's %d standard cells are added or moved, limit under %.0f%%" \
    $share $standard_cells $change_limit]
}
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] == 0} {
  puts [format "pass  %.2f%% of revision A's %d standard cells added or moved, limit under %.0f%%, and no flop, memory, clock cell or port changed" \
    $share $standard_cells $change_limit]
}
puts "FIGURE cells_added [llength $added]"
puts "FIGURE cells_removed [llength $removed]"
puts "FIGURE cells_moved [llength $moved]"
puts "FIGURE cells_resized [llength $resized]"
puts [format "FIGURE cells_changed_pct %.2f" $share]
if {[llength $failures]} {
  exit 1
}
