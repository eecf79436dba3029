# Routed database changes

# Record each cell's master and place, and each net's pins
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc eco_record {} {
  global eco_cell eco_net
  array unset eco_cell
  array unset eco_net
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set eco_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [$block getNets] {
    set eco_net([$net getName]) [eco_net_pins $net]
  }
}

# Tell whether a cell is new, moved or another cell than a threshold flavour
# Only a swap of threshold voltage keeps the pins where the routes reach
# them: sizes of the same width have their pins elsewhere.
proc eco_cell_changed {inst} {
  global eco_cell
  set name [$inst getName]
  if {![info exists eco_cell($name)]} {
    return 1
  }
  lassign $eco_cell($name) master x y
  if {[list $x $y] ne [$inst getLocation]} {
    return 1
  }
  set current [[$inst getMaster] getName]
  return [expr {[regsub {_ASAP7_75t_[A-Z]+$} $master {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $current {}]}]
}

# Legalize the new and resized cells
# Every other cell is locked, so the new and resized cells find free sites.
# A cell in keep stays where it is even when it grows, and the neighbours
# that it then overlaps in its row are freed instead.
proc eco_legalize {keep} {
  set block [ord::get_db_block]
  array set kept {}
  array set grown {}
  foreach inst $keep {
    set kept([$inst getName]) 1
    if {[eco_cell_changed $inst]} {
      set box [$inst getBBox]
      lappend grown([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![info exists kept([$inst getName])]} {
      if {[eco_cell_changed $inst]} continue
      set box [$inst getBBox]
      set overlapped 0
      if {[info exists grown([$box yMin])]} {
        foreach span $grown([$box yMin]) {
          lassign $span x_min x_max
          if {[$box xMin] < $x_max && $x_min < [$box xMax]} {
            set overlapped 1
            break
          }
        }
      }
      if {$overlapped} continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Count the cells added, resized and moved
proc eco_report {label} {
  global eco_cell
  set added 0
  set resized 0
  set moved 0
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists eco_cell($name)]} {
      incr added
      continue
    }
    incr instances
    lassign $eco_cell($name) master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "$label: $added cells added, $resized resized, $moved moved, of $instances"
}

# Take the wires off every net whose pins changed or moved
proc eco_unroute {} {
  global eco_net
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[info exists eco_net($name)] && $eco_net($name) eq [eco_net_pins $net]} {
      set touched 0
      foreach iterm [$net getITerms] {
        if {[eco_cell_changed [$iterm getInst]]} {
          set touched 1
          break
        }
      }
      if {!$touched} continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  puts "$count nets to route again"
  return $count
}
