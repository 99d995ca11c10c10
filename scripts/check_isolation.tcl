# ------------------------------------------------------------------------------
# check_isolation.tcl : clamps, clamp enable and supply pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

run_check "ISOLATION CHECK" {

set def_file [need_env CHECK_DEF]
set liberty  [need_env FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set iso_register {(^|\.)iso_en(\$|$)}
if {[info exists ::env(ISO_REGISTER)]} {
  set iso_register $::env(ISO_REGISTER)
}

# ------------------------------------------------------------------ limits

set clamp_reach 100.0

set block [read_layout $def_file]
set dbu   [$block getDbUnitsPerMicron]
puts "layout: $def_file"
puts [format "%-34s %-28s %-26s %s" target measured limit verdict]

set region [$block findRegion solver]
if {$region eq "NULL"} {
  error "no region named solver"
}
set fence [lindex [$region getBoundaries] 0]

proc in_solver {inst} {
  set group [$inst getGroup]
  return [expr {[is_solver_name [plain_name $inst]] || ($group ne "NULL" && [$group getName] eq "solver")}]
}

# ------------------------------------------------------------------ boundary nets

set boundary_nets 0
set clamped_reads 0
set direct_reads {}
set clamp_inputs {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || ![in_solver [[lindex $drivers 0] getInst]]} {
    continue
  }
  set outside 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [in_solver [$iterm getInst]]} {
      continue
    }
    incr outside
    set cell [$iterm getInst]
    if {[is_clamp_cell $cell]} {
      incr clamped_reads
      dict lappend clamp_inputs $cell [[$iterm getMTerm] getName]
    } else {
      lappend direct_reads "[plain_name $cell]/[[$iterm getMTerm] getName] ([master_name $cell])"
    }
  }
  foreach bterm [$net getBTerms] {
    incr outside
    lappend direct_reads "port [plain_name $bterm]"
  }
  if {$outside > 0} {
    incr boundary_nets
  }
}
report_target "solver outputs read outside" $boundary_nets "> 0" [expr {$boundary_nets > 0}]
report_target "reads through a clamp" $clamped_reads "> 0" [expr {$clamped_reads > 0}]
report_target "direct reads of solver outputs" [llength $direct_reads] 0 [expr {[llength $direct_reads] == 0}]
foreach read [lrange $direct_reads 0 9] {
  report_note "direct: $read"
}

set clamps {}
foreach inst [$block getInsts] {
  if {[is_clamp_cell $inst]} {
    lappend clamps $inst
  }
}
# Repair may resize a clamp, so any drive strength of the AND2 stands
set resized {}
foreach inst [$block getInsts] {
  if {[regexp {^u_iso[./]g_bit} [plain_name $inst]] && ![regexp {^sg13g2_and2_\d+$} [master_name $inst]]} {
    lappend resized [plain_name $inst]
  }
}
report_target "clamps not an sg13g2_and2 cell" [llength $resized] 0 [expr {[llength $resized] == 0}]
if {[llength $resized] > 0} {
  report_note "resized: [lrange $resized 0 4]"
}
# The two inputs of an AND2 are equivalent and may be swapped by the
# tools: the input that the solver drives is the data, the other one the
# enable.
set idle_clamps 0
set doubly_fed 0
set enable_pins {}
foreach inst $clamps {
  set data_pins [expr {[dict exists $clamp_inputs $inst] ? [dict get $clamp_inputs $inst] : {}}]
  if {[llength $data_pins] == 0} {
    incr idle_clamps
    continue
  }
  if {[llength $data_pins] > 1} {
    incr doubly_fed
    continue
  }
  lappend enable_pins [$inst findITerm [expr {[lindex $data_pins 0] eq "A" ? "B" : "A"}]]
}
report_target "clamps" [llength $clamps] "one a solver output" [expr {[llength $clamps] > 0}]
report_target "clamps fed from outside the solver" $idle_clamps 0 [expr {$idle_clamps == 0}]
report_target "clamps with both inputs from solver" $doubly_fed 0 [expr {$doubly_fed == 0}]

# ------------------------------------------------------------------ clamp place

set misplaced {}
set farthest 0.0
foreach inst $clamps {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "[plain_name $inst] (unplaced)"
    continue
  }
  lassign [centre_of $inst] x y
  if {[inside_box $x $y $fence] || [in_solver $inst]} {
    lappend misplaced "[plain_name $inst] (inside the fence)"
    continue
  }
  set dx [expr {max(0, max([$fence xMin] - [$box xMax], [$box xMin] - [$fence xMax]))}]
  set dy [expr {max(0, max([$fence yMin] - [$box yMax], [$box yMin] - [$fence yMax]))}]
  set distance [expr {hypot($dx, $dy) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $clamp_reach} {
    lappend misplaced [format "%s (%.1f um from the fence)" [plain_name $inst] $distance]
  }
}
report_target "clamps misplaced" [llength $misplaced] 0 [expr {[llength $misplaced] == 0}]
report_target "farthest clamp from the fence" [format "%.1f um" $farthest] [format "<= %.0f um" $clamp_reach] \
  [expr {$farthest <= $clamp_reach}]
foreach entry [lrange $misplaced 0 4] {
  report_note "misplaced: $entry"
}

# ------------------------------------------------------------------ clamp enable
# The enable pin of each clamp is traced back through gates to registers
# and ports, and its cone is evaluated over them: it must be 1 (pass)
# unless iso_en is set and test_mode is clear.

set functions [dict create]
set cell ""
set pin ""
set fd [open [need_file $liberty]]
while {[gets $fd line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
    dict set functions $cell $pin $function
  }
}
close $fd
if {[dict size $functions] == 0} {
  error "no cell function read from $liberty"
}

proc output_function {inst iterm} {
  set master [master_name $inst]
  set pin [[$iterm getMTerm] getName]
  if {![dict exists $::functions $master $pin]} {
    error "no Liberty function for $master/$pin"
  }
  set text [dict get $::functions $master $pin]
  set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$value(&)}]
  return [string map {* && + ||} $text]
}

# Leaves of the cone behind a net: input ports and register outputs.
proc cone_leaves {net depth} {
  if {$depth > 40} {
    error "the clamp enable cone is deeper than 40 cells"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [list port [plain_name $bterm]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
      return [list [list register [plain_name $inst]]]
    }
    set leaves {}
    foreach input [signal_pins $inst input] {
      lappend leaves {*}[cone_leaves [$input getNet] [expr {$depth + 1}]]
    }
    return [lsort -unique $leaves]
  }
  error "net [plain_name $net] in the clamp enable cone has no driver"
}

proc cone_value {net leaf_values} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [dict get $leaf_values [plain_name $bterm]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
      set stored [dict get $leaf_values [plain_name $inst]]
      return [expr {[[$iterm getMTerm] getName] eq "Q_N" ? !$stored : $stored}]
    }
    array set value {}
    foreach input [signal_pins $inst input] {
      set value([[$input getMTerm] getName]) [cone_value [$input getNet] $leaf_values]
    }
    return [expr [output_function $inst $iterm]]
  }
}

set enable_nets [dict create]
foreach enable $enable_pins {
  if {[$enable getNet] eq "NULL"} {
    dict lappend enable_nets NULL [$enable getInst]
  } else {
    dict lappend enable_nets [$enable getNet] [$enable getInst]
  }
}
set wrong_enable 0
foreach net [dict keys $enable_nets] {
  if {$net eq "NULL"} {
    report_note "[llength [dict get $enable_nets NULL]] clamp enables are unconnected"
    incr wrong_enable [llength [dict get $enable_nets NULL]]
    continue
  }
  if {[catch {cone_leaves $net 0} leaves]} {
    report_note "enable [plain_name $net]: $leaves"
    incr wrong_enable [llength [dict get $enable_nets $net]]
    continue
  }
  set ports     [lmap leaf $leaves {expr {[lindex $leaf 0] eq "port" ? [lindex $leaf 1] : [continue]}}]
  set registers [lmap leaf $leaves {expr {[lindex $leaf 0] eq "register" ? [lindex $leaf 1] : [continue]}}]
  if {$ports ne "test_mode" || [llength $registers] != 1 || ![regexp $iso_register [lindex $registers 0]]} {
    report_note "enable [plain_name $net] depends on ports {$ports} and registers {$registers}"
    incr wrong_enable [llength [dict get $enable_nets $net]]
    continue
  }
  # iso_en resets to 1, so a register whose Q is 0 in reset (a RESET_B
  # pin) holds the complement of iso_en, as synthesis builds it.
  set register [lindex $registers 0]
  set complement [expr {[[[inst_named $block $register] getMaster] findMTerm RESET_B] ne "NULL"}]
  foreach iso {0 1} {
    foreach test {0 1} {
      set pass [cone_value $net [dict create test_mode $test $register [expr {$complement ? !$iso : $iso}]]]
      if {$pass != !($iso && !$test)} {
        report_note "enable [plain_name $net] gives $pass at iso_en = $iso, test_mode = $test"
        incr wrong_enable [llength [dict get $enable_nets $net]]
        break
      }
    }
  }
}
report_target "clamp enable nets" [dict size $enable_nets] ">= 1" [expr {[dict size $enable_nets] >= 1}]
report_target "clamps not passing ~(iso_en&~test)" $wrong_enable 0 [expr {$wrong_enable == 0}]

# ------------------------------------------------------------------ supplies

set counts [dict create VDD_SW 0 VDD_AON 0 VSS 0]
set wrong_power {}
set wrong_ground {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  lassign [centre_of $inst] x y
  set inside [expr {[in_solver $inst] || [inside_box $x $y $fence]}]
  set expected [expr {$inside ? "VDD_SW" : "VDD_AON"}]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
    set want [expr {$type eq "POWER" ? $expected : "VSS"}]
    if {$name eq $want} {
      dict incr counts $name
    } elseif {$type eq "POWER"} {
      lappend wrong_power "[plain_name $inst]/[[$iterm getMTerm] getName] on $name"
    } else {
      lappend wrong_ground "[plain_name $inst]/[[$iterm getMTerm] getName] on $name"
    }
  }
}
report_target "unplaced instances" $unplaced 0 [expr {$unplaced == 0}]
report_target "supply pins on VDD_SW (fence)" [dict get $counts VDD_SW] "> 0" [expr {[dict get $counts VDD_SW] > 0}]
report_target "supply pins on VDD_AON" [dict get $counts VDD_AON] "> 0" [expr {[dict get $counts VDD_AON] > 0}]
report_target "ground pins on VSS" [dict get $counts VSS] "> 0" [expr {[dict get $counts VSS] > 0}]
report_target "power pins on the wrong net" [llength $wrong_power] 0 [expr {[llength $wrong_power] == 0}]
report_target "ground pins on the wrong net" [llength $wrong_ground] 0 [expr {[llength $wrong_ground] == 0}]
foreach entry [lrange [concat $wrong_power $wrong_ground] 0 9] {
  report_note "supply: $entry"
}

}
