# ------------------------------------------------------------------------------
# gate_scan_enable.tcl : register gate test enables moved to scan_en
# ------------------------------------------------------------------------------
# A stand-in for the netlist of the metal-only change, made from a netlist
# whose register gates take test_mode. Each gate's SCE pin moves to the
# scan_en net of a flop behind it, driven in the gate's own domain (the
# solver group of the layout, or the always-on rest). Only those pins
# change in the netlist text. Fanout and timing are not considered.

source [file join [file dirname [info script]] .. .. .. scripts check_lib.tcl]

run_check "GATE SCAN ENABLE EDIT" {

set netlist [need_env CHECK_NETLIST]
set output  [need_env EDIT_NETLIST]
set block   [read_layout [need_env CHECK_DEF]]
puts [format "%-34s %-28s %-26s %s" target measured limit verdict]

proc domain_of {inst} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq "solver" ? "solver" : "aon"}]
}

# ------------------------------------------------------------------ choice of net

set chosen [dict create]
set missing {}
set counts [dict create solver 0 aon 0]
foreach gate [register_gates $block] {
  set domain [domain_of $gate]
  set flops [lsort -dictionary -index 0 [lmap flop [lindex [clock_loads [[$gate findITerm GCLK] getNet]] 0] {
    list [plain_name $flop] $flop
  }]]
  set pick ""
  foreach entry $flops {
    lassign $entry name flop
    set enable [$flop findITerm SCE]
    set driver [net_driver [$enable getNet]]
    set driven_in [expr {$driver eq "NULL" ? "aon" : [domain_of [$driver getInst]]}]
    if {[enable_source $enable] eq "scan_en" && $driven_in eq $domain} {
      set pick $name
      break
    }
  }
  if {$pick eq ""} {
    lappend missing [plain_name $gate]
  } else {
    dict set chosen [plain_name $gate] $pick
    dict incr counts $domain
  }
}
report_target "gates with a scan_en net" [dict size $chosen] "every gate" [expr {[llength $missing] == 0}]
foreach name [lrange $missing 0 4] {
  report_note "no flop behind $name has a scan_en net of its domain"
}
dict for {domain count} $counts {
  report_note "$domain gates moved: $count"
}

# ------------------------------------------------------------------ netlist text

set text   [read_text $netlist]
set starts [instance_starts $text]
set edits {}
dict for {gate flop} $chosen {
  lassign [pin_span $text $starts $flop SCE] first last
  lappend edits [concat [pin_span $text $starts $gate SCE] [list "[string range $text $first $last] "]]
}
set text [apply_edits $text $edits]
report_target "SCE pins edited" [llength $edits] [dict size $chosen] [expr {[llength $edits] == [dict size $chosen]}]

file mkdir [file dirname $output]
set fd [open $output w]
puts -nonewline $fd $text
close $fd

}
