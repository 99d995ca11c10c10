# ------------------------------------------------------------------------------
# power_record.tcl : power per supply net and clock group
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
  } elseif {$mode in {solver_off ring_forward}} {
    set spef [need_file [need_env RECORD_SPEF]]
  } else {
    error "RECORD_MODE must be func, solver_off or ring_forward, not $mode"
  }
  if {$mode eq "solver_off"} {
    set aon_limit [need_env RECORD_AON_LIMIT_MW]
    if {![string is double -strict $aon_limit] || $aon_limit <= 0} {
      error "RECORD_AON_LIMIT_MW must be a positive number of mW, not '$aon_limit'"
    }
  }
} message]} {
  fail $message
}
file delete $out
set solver_off [expr {$mode ne "func"}]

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

if {$solver_off} {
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
set power {}

proc add {name total leakage} {
  upvar #0 kind kind sum sum power power
  if {![dict exists $kind $name]} {
    fail "$name is not an instance of the layout"
  }
  lassign [dict get $kind $name] net part
  set sum($net,$part)    [expr {$sum($net,$part) + $total}]
  set sum($net,total)    [expr {$sum($net,total) + $total}]
  set sum($net,leakage)  [expr {$sum($net,leakage) + $leakage}]
  set sum($net,count)    [expr {$sum($net,count) + 1}]
  dict set power $name $total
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

# ------------------------------------------------------------------ idle inputs
# Both clocks run at the periods of the constraints and every other input
# stands at the level that it has on an idle chip. The readies of the hub
# and the register port master are taken high, because an idle hub and
# master accept a response at once and never stall the tile.

set idle_levels {
  rst_n            1
  aresetn          1
  test_mode        0
  scan_en          0
  hub_out_ready    1
  s_axi_bready     1
  s_axi_rready     1
  hub_in_valid     0
  s_axi_awvalid    0
  s_axi_wvalid     0
  s_axi_arvalid    0
  ring_in_valid    0
  hub_in_data      0
  s_axi_awaddr     0
  s_axi_wdata      0
  s_axi_wstrb      0
  s_axi_araddr     0
  ring_in_data     0
  scan_in          0
}

# Activity is read back only after every level is set, because each read
# propagates activity through the whole design.
if {$solver_off} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  set running {}
  set level_of {}
  set held {0 {} 1 {}}
  set uncovered {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set base [regsub {\[\d+\]$} $name {}]
    if {[dict exists $sources $name]} {
      lappend running $name
    } elseif {[dict exists $idle_levels $base]} {
      dict set level_of $name [dict get $idle_levels $base]
      dict lappend held [dict get $idle_levels $base] $port
    } else {
      lappend uncovered $name
    }
  }
  dict for {level ports} $held {
    if {[llength $ports] > 0} {
      set_power_activity -input_ports $ports -activity 0 -duty $level
    }
  }
  if {[llength $uncovered] > 0} {
    fail "no idle level for the inputs [join [lrange $uncovered 0 4] {, }] ([llength $uncovered] in all)"
  }
  set bases [lsort -unique [lmap name [dict keys $level_of] {regsub {\[\d+\]$} $name {}}]]
  set absent [lmap base [dict keys $idle_levels] {expr {$base in $bases ? [continue] : $base}}]
  if {[llength $absent] > 0} {
    fail "the idle levels name inputs that the design lacks: $absent"
  }
  if {[lsort $running] ne {aclk clk}} {
    fail "running clock inputs are '$running', not clk and aclk"
  }
}

# ------------------------------------------------------------------ ring words
# The ring carries one word a step from each of the other three tiles, at
# the step period of 156 clk cycles that a back-to-back workload gives at
# four lanes. Each word is alone on the ring, so ring_in_valid rises and
# falls once per word, and each data bit changes with probability one half
# per word. The option -activity counts per period of the fastest clock,
# which is clk.

set ring_ports {}
if {$mode eq "ring_forward"} {
  set step_cycles    156
  set words_per_step 3
  set valid_activity [expr {2.0 * $words_per_step / $step_cycles}]
  set valid_duty     [expr {double($words_per_step) / $step_cycles}]
  set data_activity  [expr {0.5 * $words_per_step / $step_cycles}]
  set clk_period     [get_property [get_clocks clk] period]
  set fastest        [lindex [lsort -real [lmap clock [all_clocks] {get_property $clock period}]] 0]
  if {$clk_period != $fastest} {
    fail "clk ($clk_period ns) is not the fastest clock ($fastest ns), so the ring activity would be misread"
  }

  set_power_activity -input_ports [get_ports ring_in_valid] -activity $valid_activity -duty $valid_duty
  set_power_activity -input_ports [get_ports {ring_in_data[*]}] -activity $data_activity -duty 0.5
  dict set ring_ports ring_in_valid [list $valid_activity $valid_duty]
  foreach port [get_ports {ring_in_data[*]}] {
    dict set ring_ports [get_full_name $port] [list $data_activity 0.5]
  }
  if {[dict size $ring_ports] != 65} {
    fail "the ring input has [dict size $ring_ports] ports, not 65"
  }
}

# ------------------------------------------------------------------ solver off
# Each input is read back from the timer: a clock must toggle, a ring port
# must carry its own rate, and every other input must be still at its
# idle level.

if {$solver_off} {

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

  # The timer gives a tie cell's output the activity of an input, which
  # toggles unless it is set. Tie outputs are held at their levels, and
  # any other pin without a driver is still.
  set_power_activity -input -activity 0 -duty 0.5
  set ties {L_LO {} L_HI {}}
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ sg13g2_tie*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set port [get_property $pin lib_pin_name]
      if {![dict exists $ties $port]} {
        fail "tie cell [plain $cell] has an output $port"
      }
      dict lappend ties $port $pin
    }
  }
  foreach {port level} {L_LO 0 L_HI 1} {
    if {[llength [dict get $ties $port]] > 0} {
      set_power_activity -pins [dict get $ties $port] -activity 0 -duty $level
    }
  }

  set still 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    lassign [get_property $port activity] activity duty origin
    if {$origin eq "clock"} {
      if {$activity <= 0} {
        fail "clock input $name does not toggle"
      }
    } elseif {[dict exists $ring_ports $name]} {
      lassign [dict get $ring_ports $name] per_cycle expected_duty
      set expected [expr {$per_cycle / ($clk_period * 1e-9)}]
      if {$origin ne "user" || abs($activity - $expected) > 1e-3 * $expected || abs($duty - $expected_duty) > 0.001} {
        fail "ring input $name reads $activity per second at duty $duty ($origin), not $expected at $expected_duty"
      }
    } elseif {$activity != 0} {
      fail "input $name toggles ($activity per second, $origin)"
    } elseif {$origin ne "user" || $duty != [dict get $level_of $name]} {
      fail "input $name stands at duty $duty ($origin), not at its idle level [dict get $level_of $name]"
    } else {
      incr still
    }
  }

  foreach inst [sta::network_leaf_instances] {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    add [plain $inst] $total $leakage
  }
  if {$sum(VDD_AON,count) + $sum(VDD_SW,count) != [dict size $kind]} {
    fail "the timer gives power for [expr {int($sum(VDD_AON,count) + $sum(VDD_SW,count))}] of [dict size $kind] instances"
  }
  set unpowered [expr {$sum(VDD_SW,total) * 1e3}]
  set aon_mw    [expr {$sum(VDD_AON,total) * 1e3}]

  set high [lsort [lmap {name level} $level_of {expr {$level ? $name : [continue]}}]]
  lappend report "parasitics $spef" \
    "clk and aclk running, $still inputs and [llength $enables] SRAM enables still (enables low)" \
    "[llength [dict get $ties L_LO]] tie-low and [llength [dict get $ties L_HI]] tie-high outputs still at their levels" \
    "inputs held high: [join $high {, }]" "every other still input held low"
  if {$mode eq "ring_forward"} {
    lappend report \
      "ring words of three tiles each step of $step_cycles cycles: ring_in_valid at duty $words_per_step/$step_cycles and [format %.4f $valid_activity] transitions a cycle," \
      "  each ring_in_data bit at duty 0.5 and [format %.4f $data_activity] transitions a cycle (one half a word)" \
      "the power is an estimate: the timer propagates these input activities, it does not simulate the ring"
  }
  set title [expr {$mode eq "ring_forward" ? "always-on power with the solver off and the ring forwarding" : "always-on power with the solver off"}]
  lappend report "" "$title (mW), parts by the timer's clock network in mode solver_off" \
    $rule $columns [power_row VDD_AON VDD_AON] \
    [format "%-9s %9d %9s   supply off, the timer's %.3f mW on its cells is not counted" VDD_SW \
      [expr {int($sum(VDD_SW,count))}] off $unpowered] \
    [power_row VSS VDD_AON]
}

# ------------------------------------------------------------------ clock gates
# Every sg13g2_slgcp_1 is a gate of its own group, which holds the buffers
# and inverters of the tree below its GCLK and the registers whose clock
# pins they reach. A gate below another gate starts a group of its own.

set gate_master sg13g2_slgcp_1
set gates {}
set other_gates {}
foreach inst [$block getInsts] {
  if {[master_name $inst] eq $gate_master} {
    lappend gates $inst
  } elseif {[is_clock_gate_cell $inst]} {
    lappend other_gates "[plain_name $inst] ([master_name $inst])"
  }
}
if {[llength $gates] == 0} {
  fail "the layout holds no $gate_master"
}
if {[llength $other_gates] > 0} {
  fail "clock gates of another cell: [lrange $other_gates 0 3]"
}

set gate_pins {}
foreach cell [get_cells -hierarchical * -filter "ref_name == $gate_master"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "GATE"} {
      dict set gate_pins [plain $cell] $pin
    }
  }
}

# The timer counts the SRAM macros as registers. They are left out of the
# groups, and a macro clock pin below a gate is listed as another sink.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [plain $pin] 1
}
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $registers [plain_name $inst]] && ![[$inst getMaster] isBlock] && ![is_clock_gate_cell $inst]} {
    dict set flops [plain_name $inst] 1
  }
}

proc clock_group {gate} {
  upvar #0 flops flops clock_pins clock_pins
  set found [dict create tree {} registers {} gates {} other {}]
  set pending [list [[$gate findITerm GCLK] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      dict lappend found other "port [plain_name $bterm]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set name [plain_name $cell]
      set pin  "$name/[[$iterm getMTerm] getName]"
      if {[is_clock_gate_cell $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend found gates $name
      } elseif {[is_buffer_cell $cell] || [is_inverter_cell $cell]} {
        dict lappend found tree $name
        foreach output [signal_pins $cell output] {
          lappend pending [$output getNet]
        }
      } elseif {[dict exists $flops $name] && [dict exists $clock_pins $pin]} {
        dict lappend found registers $name
      } else {
        dict lappend found other $pin
      }
    }
  }
  return $found
}

proc domains_of {names} {
  upvar #0 domain domain
  set nets [lsort -unique [lmap name $names {dict get $domain $name}]]
  return [expr {[llength $nets] == 0 ? "-" : [llength $nets] == 1 ? [lindex $nets 0] : "both"}]
}

# Power in mW of the cells on a live supply, or off where every cell of a
# nonempty list is on the switched net with the solver off.
proc live_mw {names} {
  upvar #0 domain domain power power solver_off solver_off
  set total 0.0
  set live 0
  foreach name $names {
    if {$solver_off && [dict get $domain $name] eq "VDD_SW"} {
      continue
    }
    incr live
    set total [expr {$total + [dict get $power $name]}]
  }
  if {$live == 0 && [llength $names] > 0} {
    return off
  }
  return [format %.3f [expr {$total * 1e3}]]
}

set gate_format "%-44s %-8s %9s %-8s %5s %6s %9s %9s %9s %9s"
set gated {}
set gate_rows {}
set gate_total {}
set gate_other {}
foreach gate [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $gates] {
  set name [plain_name $gate]
  set found [clock_group $gate]
  foreach register [dict get $found registers] {
    dict set gated $register $name
  }
  if {$solver_off} {
    if {![dict exists $gate_pins $name]} {
      fail "the timer finds no GATE pin on $name"
    }
    set duty [format %.3f [lindex [get_property [dict get $gate_pins $name] activity] 1]]
  } else {
    set duty -
  }
  set members [concat [list $name] [dict get $found tree] [dict get $found registers]]
  lappend gate_total {*}$members
  lappend gate_other {*}[dict get $found other]
  lappend gate_rows [format $gate_format $name [dict get $domain $name] \
    [llength [dict get $found registers]] [domains_of [dict get $found registers]] \
    [llength [dict get $found gates]] $duty [live_mw [list $name]] [live_mw [dict get $found tree]] \
    [live_mw [dict get $found registers]] [live_mw $members]]
}

set gate_columns [format $gate_format gate "gate net" registers "reg net" gates duty gate tree registers total]
set gate_rule [string repeat - [string length $gate_columns]]
set duty_note [expr {$solver_off ? "the timer's propagated duty of the GATE pin" : "not given, because the workload power is sign-off's instance table"}]
lappend report "" "clock gates ($gate_master) with the registers and gates that each reaches through buffers and inverters" \
  "duty: $duty_note" \
  "power (mW) of the gate, its tree and its registers[expr {$solver_off ? ", on VDD_AON only" : ""}]" \
  $gate_rule $gate_columns {*}$gate_rows \
  [format $gate_format "[llength $gates] gates" "" [dict size $gated] "" "" "" "" "" "" [live_mw $gate_total]]
if {[llength $gate_other] > 0} {
  set listed [join [lrange [lsort $gate_other] 0 3] {, }]
  if {[llength $gate_other] > 4} {
    append listed " and [expr {[llength $gate_other] - 4}] more"
  }
  lappend report "other clock sinks below the gates: [llength $gate_other] ($listed)"
}

# ------------------------------------------------------------------ ungated registers
# Registers by unit, the first two module levels of the name. Generate
# scopes (g_lane[1]) are kept but not counted as a level.

proc unit_of {name} {
  set levels 0
  set unit {}
  foreach part [lrange [split $name .] 0 end-1] {
    lappend unit $part
    if {![string match g_* $part] && [incr levels] == 2} {
      break
    }
  }
  return [expr {[llength $unit] == 0 ? "top level" : [join $unit .]}]
}

set units {}
foreach name [dict keys $flops] {
  if {![dict exists $gated $name]} {
    dict lappend units [unit_of $name] $name
  }
}
set unit_rows {}
set ungated {}
foreach unit [lsort [dict keys $units]] {
  set names [dict get $units $unit]
  lappend ungated {*}$names
  lappend unit_rows [format "%-44s %-8s %9d %9s" $unit [domains_of $names] [llength $names] [live_mw $names]]
}
set unit_columns [format "%-44s %-8s %9s %9s" unit net registers power]
lappend report "" "ungated registers by unit, power (mW)[expr {$solver_off ? " on VDD_AON only" : ""}]" \
  [string repeat - [string length $unit_columns]] $unit_columns {*}$unit_rows \
  [format "%-44s %-8s %9d %9s" "[dict size $units] units" "" [llength $ungated] [live_mw $ungated]]
if {[llength $ungated] + [dict size $gated] != [dict size $flops]} {
  fail "[llength $ungated] ungated and [dict size $gated] gated registers, but the layout holds [dict size $flops]"
}

# ------------------------------------------------------------------ goal

if {$mode eq "solver_off"} {
  set meets [expr {$aon_mw <= $aon_limit}]
  lappend report "" [format "%-34s %-12s %-14s %s" "always-on power, solver off" [format "%.3f mW" $aon_mw] \
    [format "max %.3f mW" $aon_limit] [expr {$meets ? "PASS" : "FAIL"}]]
}

# ------------------------------------------------------------------ report

set fd [open $out w]
puts $fd [join $report \n]
puts $fd ""
close $fd
puts [join $report \n]
if {$mode eq "solver_off" && !$meets} {
  fail [format "always-on power %.3f mW is over the limit of %.3f mW (RECORD_AON_LIMIT_MW)" $aon_mw $aon_limit]
}
puts "POWER RECORD PASS: $out"
exit 0
