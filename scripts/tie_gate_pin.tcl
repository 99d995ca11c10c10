# ------------------------------------------------------------------------------
# tie_gate_pin.tcl : netlist copy with one gate enable pin tied
# ------------------------------------------------------------------------------
# usage: tclsh scripts/tie_gate_pin.tcl NETLIST GATE VALUE OUTPUT

source [file join [file dirname [info script]] check_lib.tcl]

lassign $argv netlist gate value output
if {[llength $argv] != 4 || $value ni {0 1}} {
  puts "usage: tclsh [info script] NETLIST GATE 0|1 OUTPUT"
  exit 2
}

if {[catch {
  set text [read_text $netlist]
  lassign [pin_span $text [instance_starts $text] $gate GATE] first last
  file mkdir [file dirname $output]
  set fd [open $output w]
  puts -nonewline $fd [apply_edits $text [list [list $first $last "1'b$value"]]]
  close $fd
} message]} {
  puts "ERROR: $message"
  exit 2
}
puts "$gate GATE tied to $value in $output"
