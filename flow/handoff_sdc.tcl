# Hand-off constraints: the block's constraint text with each flow branch resolved
#
# handoff_sdc_text TEXT ORIGIN returns TEXT as a file that a timing run
# reads on its own. ORIGIN is a command that takes a clock's name and
# returns the full name of the register clock pin nearest the mean arrival
# of that clock's tree at the SS, TT and FF corners together, from which
# the clock's port budgets count. The text is changed in four ways, each of which must
# match exactly once where it applies:
#
# - the propagated-clock test becomes set_propagated_clock, since the
#   block's tree is built;
# - the SIGNOFF_MODE branch is kept and the flow's branch dropped, so the
#   functional file holds scan_en and test_mode at 0 by case analysis;
# - each origin that at_mean_arrival gives becomes -clock CLOCK
#   -reference_pin [get_pins {PIN}], and the sign-off command's SDC helper
#   is no longer sourced;
# - each port set kept in a variable is written out where it is used.
#
# Any branch, variable or sourced file left in the text is an error.

namespace eval ::handoff_sdc {}

# Replace one piece of the text, and stop unless it occurs exactly once
proc ::handoff_sdc::replace_once {what pattern replacement} {
  upvar text text
  set found [regsub -all -- $pattern $text $replacement text]
  if {$found != 1} {
    error "$what: found $found times in the constraints, once expected"
  }
}

# The quoted form of a text for the replacement of regsub
proc ::handoff_sdc::quoted {text} {
  return [string map {\\ \\\\ & \\&} $text]
}

# The lines that tie a text to the flow, as {number what line} triples
# Comments are left out, and so are words in braces, where Tcl substitutes
# nothing: instance names hold '$' ($_DFF_P_).
proc ::handoff_sdc::flow_lines {text} {
  set found {}
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    set bare [regsub -all {\{[^\{\}]*\}} $line {}]
    foreach {pattern what} {
      {\$} "a Tcl variable"
      {::env} "an environment variable"
      {info exists} "a test of a variable"
      {^\s*source\s} "a sourced file"
      {at_mean_arrival} "the sign-off command's SDC helper"
      {^\s*(if|else|set|proc|foreach)\M} "a Tcl command"
    } {
      if {[regexp $pattern $bare]} {
        lappend found $number $what [string trim $line]
      }
    }
  }
  return $found
}

proc handoff_sdc_text {text origin} {
  # Propagated clocks
  ::handoff_sdc::replace_once "the propagated-clock test" \
    {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n  set_propagated_clock \[all_clocks\]\n\}\n} \
    "# Propagate the clocks through the block's built tree.\nset_propagated_clock \[all_clocks\]\n"

  # The mode's case analysis: keep the sign-off branch, de-indented, and
  # drop the comment that explains the two branches
  set mode_pattern {(# Mode\n)(?:#[^\n]*\n)*if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n((?:  [^\n]*\n)+)\} else \{\n(?:  [^\n]*\n)+\}\n}
  if {[regexp $mode_pattern $text -> heading body]} {
    regsub -all -line {^  } $body {} body
    ::handoff_sdc::replace_once "the SIGNOFF_MODE branch" $mode_pattern "\\1[::handoff_sdc::quoted $body]"
  }

  # Port budgets: each origin from the helper becomes the pin that ORIGIN gives
  ::handoff_sdc::replace_once "the SDC helper" {source /opt/signoff/sdc\.tcl\n} {}
  set origins {}
  foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
    set pin [{*}$origin $clock]
    set literal "-clock $clock -reference_pin \[get_pins {$pin}\]"
    ::handoff_sdc::replace_once "the origin $variable" "***=$line\n" {}
    set uses [regsub -all -- "\\{\\*\\}\\\$$variable\\M" $text [::handoff_sdc::quoted $literal] text]
    if {$uses == 0} {
      error "the origin $variable is never used"
    }
    lappend origins "#   $clock: $pin"
  }
  if {![llength $origins]} {
    error "the constraints take no budget origin from at_mean_arrival"
  }

  # Port sets named once: each use takes the port list itself
  foreach {line variable ports} [regexp -all -inline -line {^set (\w+) (\[get_ports \{[^\}]*\}\])$} $text] {
    ::handoff_sdc::replace_once "the port set $variable" "***=$line\n" {}
    set uses [regsub -all -- "\\\$$variable\\M" $text [::handoff_sdc::quoted $ports] text]
    if {$uses == 0} {
      error "the port set $variable is never used"
    }
  }
  ::handoff_sdc::replace_once "the budget heading" {# Port budgets\n} \
    "# Port budgets\n# Each budget counts from the clock pin of the register nearest the mean\n# arrival of its clock's tree at the SS, TT and FF corners together:\n[join $origins \n]\n"

  # Stop on anything that still depends on the flow
  foreach {number what line} [::handoff_sdc::flow_lines $text] {
    error "the hand-off constraints still hold $what in line $number: $line"
  }
  return $text
}
