# ------------------------------------------------------------------------------
# check_upf.tcl : power intent parses and names real cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

set netlist [need_env CHECK_NETLIST]
set upf     [need_env CHECK_UPF]
need_file $upf

run_check "UPF CHECK" {
  set block [read_netlist $netlist mullein_hil]

  # parse
  if {[catch {read_upf -file $upf} message]} {
    report_target "read_upf" "error: $message" "no error" 0
  } else {
    report_target "read_upf" "read" "no error" 1
  }

  # domain elements
  set fd [open $upf]
  set text [read $fd]
  close $fd
  set elements {}
  foreach {- names} [regexp -all -inline -- {create_power_domain\s+\S+\s+-elements\s+\{([^\}]*)\}} $text] {
    lappend elements {*}$names
  }
  report_target "domain elements named" [llength $elements] ">= 1" [expr {[llength $elements] > 0}]
  foreach element $elements {
    set cells 0
    foreach inst [$block getInsts] {
      if {[string match "$element.*" [plain_name $inst]]} {
        incr cells
      }
    }
    report_target "cells under $element" $cells "> 0" [expr {$cells > 0}]
  }

  # clamp cells
  set clamp_cells {}
  foreach {- names} [regexp -all -inline -- {-lib_cells\s+(\S+)} $text] {
    lappend clamp_cells {*}$names
  }
  set clamps 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_iso[./]g_bit} [plain_name $inst]] && [master_name $inst] in $clamp_cells} {
      incr clamps
    }
  }
  report_target "clamps of the UPF cell" $clamps "> 0" [expr {$clamps > 0}]
}
