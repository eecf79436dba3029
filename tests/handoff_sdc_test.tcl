# Check of the hand-off constraint text (flow/handoff_sdc.tcl)
#
# Runs in tclsh, without a design. For each mode of each revision the
# block's constraints go through handoff_sdc_text with an origin command
# that names one pin a clock, and the result must stand alone: no line
# tied to the flow, clocks propagated, the mode's test and reset ports held
# by case analysis, every port budget counting from its own clock's pin,
# as many budgets as the block's file sets, and revision B's limits last.
# A text with a flow branch that the transform does not know must stop it.
# HANDOFF_SDC_LIB names another transform to check.

set library flow/handoff_sdc.tcl
if {[info exists ::env(HANDOFF_SDC_LIB)]} {
  set library $::env(HANDOFF_SDC_LIB)
}
source $library
set failures 0
proc check {condition what} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}
proc read_file {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}
# An origin named as Yosys names a register, with brackets and '$'
proc origin_pin {clock} {
  return "origin_$clock/q\[0\]\$_DFF_P_/CLK"
}
# The command lines of a text; a line inside a block keeps its indent, so it
# never stands for a command of the file's top level
proc commands {text} {
  set found {}
  foreach line [split $text \n] {
    set line [string trimright $line]
    if {$line ne "" && ![regexp {^\s*#} $line]} {
      lappend found $line
    }
  }
  return $found
}

set held {
  func {{set_case_analysis 0 [get_ports scan_en]} {set_case_analysis 0 [get_ports test_mode]}}
  shift {{set_case_analysis 1 [get_ports scan_en]} {set_case_analysis 1 [get_ports test_mode]}
         {set_case_analysis 1 [get_ports {rst_n ring_rst_n}]}}
}
set tied {
  {\$} "a Tcl variable" {::env} "an environment variable" {info exists} "a test of a variable"
  {^\s*source\s} "a sourced file" {at_mean_arrival} "the SDC helper"
  {^\s*((if|else|set|proc|foreach)\M|\})} "a Tcl command"
}
set revision_limits [commands [read_file constraints/vtx_engine_b.sdc]]

foreach revision {a b} {
  foreach mode {func shift} {
    set label "revision [string toupper $revision] $mode"
    set source [read_file constraints/vtx_engine_$mode.sdc]
    if {$revision eq "b"} {
      append source [read_file constraints/vtx_engine_b.sdc]
    }
    if {[catch {handoff_sdc_text $source origin_pin} text]} {
      check 0 "$label: the transform stopped: $text"
      continue
    }
    set lines [commands $text]
    set loose {}
    foreach line $lines {
      set bare [regsub -all {\{[^\{\}]*\}} $line {}]
      foreach {pattern what} $tied {
        if {[regexp $pattern $bare]} {
          lappend loose "$what in '$line'"
        }
      }
    }
    check {[llength $loose] == 0} "$label: no line tied to the flow[expr {[llength $loose] ? ": [lindex $loose 0]" : ""}]"
    check {"set_propagated_clock \[all_clocks\]" in $lines} "$label: clocks propagated"
    foreach line [dict get $held $mode] {
      check {$line in $lines} "$label: $line"
    }
    check {"set_false_path -from \[get_ports test_mode\]" ni $lines} "$label: no flow branch on test_mode"
    set budgets [regexp -all -line {^set_(input|output)_delay\s} $source]
    set anchored 0
    foreach line $lines {
      if {[regexp {^set_(input|output)_delay -clock (\S+) -reference_pin \[get_pins \{origin_(\S+)/q\[0\]\$_DFF_P_/CLK\}\] } $line -> kind clock pin_clock]
          && $clock eq $pin_clock} {
        incr anchored
      }
    }
    check {$budgets > 0 && $anchored == $budgets} "$label: $anchored of $budgets budgets count from their clock's origin pin"
    if {$revision eq "b"} {
      set tail [lrange $lines end-[expr {[llength $revision_limits] - 1}] end]
      check {$tail eq $revision_limits} "$label: revision B's limits last"
    }
  }
}

# A flow branch that the transform does not know
set unknown [read_file tests/cases/handoff_sdc/unknown_branch.sdc]
check {[catch {handoff_sdc_text $unknown origin_pin}]} "a text with an unknown flow branch stops the transform"

if {$failures} {
  puts "handoff-sdc-check: FAIL ($failures)"
  exit 1
}
puts "handoff-sdc-check: PASS"
