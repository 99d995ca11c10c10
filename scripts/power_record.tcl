# ------------------------------------------------------------------------------
# power_record.tcl : power per supply net, workload and solver off
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

proc fail {message} {
  puts "POWER RECORD FAIL: $message"
  exit 1
}

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

set parts {macro clock register other}

# ------------------------------------------------------------------ inputs

if {[catch {
  set mode [need_env RECORD_MODE]
  set def  [need_file [need_env RECORD_DEF]]
  set sdc  [need_file [need_env RECORD_SDC]]
  set out  [need_env RECORD_OUT]
  set libs [lmap lib [need_env RECORD_LIBS] {need_file $lib}]
  if {$mode eq "func"} {
    set table [need_file [need_env RECORD_TABLE]]
  } elseif {$mode eq "solver_off"} {
    set spef [need_file [need_env RECORD_SPEF]]
  } else {
    error "RECORD_MODE must be func or solver_off, not $mode"
  }
} message]} {
  fail $message
}
file delete $out

# ------------------------------------------------------------------ power table
# Sign-off's instance power of the workload, in watts. The table is parsed
# before the layout is read, so a broken row fails at once.

if {$mode eq "func"} {
  set header [join {instance cell internal_w switching_w leakage_w total_w} \t]
  set rows {}
  set fd [open $table]
  if {[gets $fd line] < 0 || $line ne $header} {
    fail "unparsed line 1 of $table: not the header of an instance power table"
  }
  set number 1
  while {[gets $fd line] >= 0} {
    incr number
    set fields [split $line \t]
    set values [lrange $fields 2 end]
    set numeric [expr {[llength $fields] == 6 && [lindex $fields 0] ne "" && [lindex $fields 1] ne ""}]
    foreach value $values {
      if {![string is double -strict $value] || [regexp -nocase {nan|inf} $value]} {
        set numeric 0
      }
    }
    if {!$numeric} {
      fail "unparsed line $number of $table: '[string map {\t { }} [string range $line 0 119]]'"
    }
    lassign $fields name cell internal switching leakage total
    if {[dict exists $rows $name]} {
      fail "line $number of $table lists $name a second time"
    }
    dict set rows $name [list $cell $leakage $total]
  }
  close $fd
  if {[dict size $rows] == 0} {
    fail "$table holds no instance"
  }
}

# ------------------------------------------------------------------ design

if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
  set block [read_layout $def]
} message]} {
  fail "cannot read the layout: $message"
}

if {$mode eq "solver_off"} {
  set problem [read_signoff_spef $block $spef]
  if {$problem ne ""} {
    fail $problem
  }
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
if {[llength [all_clocks]] == 0} {
  fail "$sdc defines no clock"
}

# ------------------------------------------------------------------ domains
# The solver fence group sets the domain of each instance, and every supply
# pin must lie on the net of that domain.

set group [$block findGroup solver]
if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
  fail "the layout has no solver group with a region"
}
set domain {}
foreach inst [$group getInsts] {
  dict set domain [plain_name $inst] VDD_SW
}
set stray {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![dict exists $domain $name]} {
    dict set domain $name VDD_AON
  }
  set supplies 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "POWER"} {
      continue
    }
    incr supplies
    set net [$iterm getNet]
    set supply [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$supply ne [dict get $domain $name]} {
      lappend stray "$name/[[$iterm getMTerm] getName] on $supply"
    }
  }
  if {$supplies == 0} {
    lappend stray "$name without a supply pin"
  }
}
if {[llength $stray] > 0} {
  fail "[llength $stray] supply pins disagree with the solver group ([lrange $stray 0 3])"
}

# ------------------------------------------------------------------ parts
# An instance is a clock cell when the timer carries a clock on one of its
# outputs in this mode, as in the clock group of the power report.

set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]] > 0} {
    dict set clock_cells [plain [$pin instance]] 1
  }
}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [plain $inst] 1
}
if {[dict size $clock_cells] == 0 || [dict size $registers] == 0} {
  fail "the timer finds [dict size $clock_cells] clock cells and [dict size $registers] registers"
}

set kind {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[[$inst getMaster] isBlock]} {
    set part macro
  } elseif {[dict exists $clock_cells $name]} {
    set part clock
  } elseif {[dict exists $registers $name]} {
    set part register
  } else {
    set part other
  }
  dict set kind $name [list [dict get $domain $name] $part]
}

# ------------------------------------------------------------------ sums

array set sum {}
foreach net {VDD_AON VDD_SW} {
  foreach key [concat $parts {total leakage count}] {
    set sum($net,$key) 0.0
  }
}

proc add {name total leakage} {
  upvar #0 kind kind sum sum
  if {![dict exists $kind $name]} {
    fail "$name is not an instance of the layout"
  }
  lassign [dict get $kind $name] net part
  set sum($net,$part)    [expr {$sum($net,$part) + $total}]
  set sum($net,total)    [expr {$sum($net,total) + $total}]
  set sum($net,leakage)  [expr {$sum($net,leakage) + $leakage}]
  set sum($net,count)    [expr {$sum($net,count) + 1}]
}

proc power_row {label net} {
  upvar #0 sum sum parts parts
  set row [format "%-9s %9d %9.3f" $label [expr {int($sum($net,count))}] [expr {$sum($net,total) * 1e3}]]
  foreach key [concat $parts leakage] {
    append row [format " %9.3f" [expr {$sum($net,$key) * 1e3}]]
  }
  return $row
}

set columns [format "%-9s %9s %9s %9s %9s %9s %9s %9s" net instances total macro clock register other leakage]
set rule [string repeat - [string length $columns]]
set report [list "power record, mode $mode, typical corner" "layout $def" "constraints $sdc" \
  "liberty [join [lmap lib $libs {file tail $lib}] {, }]" \
  "domains from group [$group getName] (region [[$group getRegion] getName]): [llength [$group getInsts]] instances on VDD_SW, [expr {[dict size $domain] - [llength [$group getInsts]]}] on VDD_AON"]

# ------------------------------------------------------------------ workload

if {$mode eq "func"} {
  dict for {name row} $rows {
    lassign $row cell leakage total
    add $name $total $leakage
  }
  if {[dict size $rows] != [dict size $kind]} {
    fail "$table lists [dict size $rows] instances and the layout holds [dict size $kind]"
  }
  foreach key [concat $parts {total leakage count}] {
    set sum(VSS,$key) [expr {$sum(VDD_AON,$key) + $sum(VDD_SW,$key)}]
  }
  lappend report "power table $table, activity of the workload run" "" \
    "workload power per supply net (mW), parts by the timer's clock network in mode func" \
    $rule $columns [power_row VDD_AON VDD_AON] [power_row VDD_SW VDD_SW] [power_row VSS VSS]
}

# ------------------------------------------------------------------ solver off
# Both clocks run at the periods of the constraints, and every other input
# is still, with the resets released and test_mode and scan_en low.

if {$mode eq "solver_off"} {
  set_power_activity -input -activity 0 -duty 0.5
  set_power_activity -input_ports [get_ports {test_mode scan_en}] -activity 0 -duty 0
  set_power_activity -input_ports [get_ports {rst_n aresetn}] -activity 0 -duty 1

  # The SRAM views charge an access at every clock edge while an enable is
  # high, so the enables are held low. At the default duty of one half the
  # idle trace buffers would draw 29 mW.
  set enables {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_(BIST_)?(MEN|WEN|REN)$} [[$iterm getMTerm] getName]]} {
        lappend enables [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {[llength $enables] == 0} {
    fail "no SRAM enable pin found"
  }
  set_power_activity -pins $enables -activity 0 -duty 0

  set running {}
  set still 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    lassign [get_property $port activity] activity duty origin
    if {$origin eq "clock"} {
      if {$activity <= 0} {
        fail "clock input $name does not toggle"
      }
      lappend running $name
    } elseif {$activity != 0} {
      fail "input $name toggles ($activity per second, $origin)"
    } elseif {$name ni {rst_n aresetn test_mode scan_en}} {
      incr still
    }
  }
  if {[lsort $running] ne {aclk clk}} {
    fail "running clock inputs are '$running', not clk and aclk"
  }

  foreach inst [sta::network_leaf_instances] {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    add [plain $inst] $total $leakage
  }
  if {$sum(VDD_AON,count) + $sum(VDD_SW,count) != [dict size $kind]} {
    fail "the timer gives power for [expr {int($sum(VDD_AON,count) + $sum(VDD_SW,count))}] of [dict size $kind] instances"
  }
  set unpowered [expr {$sum(VDD_SW,total) * 1e3}]

  lappend report "parasitics $spef" \
    "clk and aclk running, $still data inputs and [llength $enables] SRAM enables still (enables low)" \
    "rst_n and aresetn released, test_mode and scan_en low" "" \
    "always-on power with the solver off (mW), parts by the timer's clock network in mode solver_off" \
    $rule $columns [power_row VDD_AON VDD_AON] \
    [format "%-9s %9d %9s   supply off, the timer's %.3f mW on its cells is not counted" VDD_SW \
      [expr {int($sum(VDD_SW,count))}] off $unpowered] \
    [power_row VSS VDD_AON]
}

# ------------------------------------------------------------------ report

set fd [open $out w]
puts $fd [join $report \n]
puts $fd ""
close $fd
puts [join $report \n]
puts "POWER RECORD PASS: $out"
exit 0
