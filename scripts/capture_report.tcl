# ------------------------------------------------------------------------------
# capture_report.tcl : fault table and verdict of the scan capture runs
# ------------------------------------------------------------------------------
# usage: tclsh scripts/capture_report.tcl plan|aim|judge

source [file join [file dirname [info script]] check_lib.tcl]

set stage [lindex $argv 0]
if {$stage ni {plan aim judge}} {
  puts "usage: tclsh [info script] plan|aim|judge"
  exit 2
}

run_check "SCAN CAPTURE" {

set folder   [need_env CAPTURE_DIR]
set expected [need_env CAPTURE_TEST_ENABLE]
set patterns [need_env CAPTURE_PATTERNS]
set goal     95.0
if {$expected ni {scan_en test_mode}} {
  error "CAPTURE_TEST_ENABLE is $expected, not scan_en or test_mode"
}

# ------------------------------------------------------------------ gates

set gates {}
set fd [open [need_file $folder/gates.tsv]]
gets $fd
while {[gets $fd line] >= 0} {
  lassign [split $line \t] index name domain source flops
  if {$index != [llength $gates]} {
    error "gates.tsv is out of order at $name"
  }
  lappend gates [dict create name $name domain $domain source $source flops $flops]
}
close $fd
set gate_count [llength $gates]
if {$gate_count == 0} {
  error "no gate in $folder/gates.tsv"
}

# ------------------------------------------------------------------ aimed patterns
# Numbered after the random set, one for each fault that the random loads
# missed and the functional proof found not redundant. A fault whose
# capture proof found no pattern is listed with pattern -1.

set aimed [dict create]
set unaimed [dict create]
if {$stage eq "judge"} {
  set fd [open [need_file $folder/aims.tsv]]
  gets $fd
  while {[gets $fd line] >= 0} {
    lassign [split $line \t] pattern gate value
    if {$pattern < 0} {
      dict set unaimed [list $gate $value] 1
    } else {
      dict set aimed $pattern [list $gate $value]
    }
  }
  close $fd
}
set aimed_count [dict size $aimed]
set capture_count [expr {$patterns + $aimed_count}]

# ------------------------------------------------------------------ simulation logs
# A run with gate -1 carries one polarity on every gate, the others one
# fault alone. Every line of a log is read, or the check fails.

set covered [dict create]
set first_seen [dict create]
set enabled [lrepeat $gate_count 0]
set alone {}
set unknown [dict create enables 0 bits 0 differences 0]
set stray 0
set logs [lsort [glob -nocomplain -directory $folder/runs *.log]]
if {[llength $logs] == 0} {
  error "no simulation log in $folder/runs"
}
foreach log $logs {
  set fd [open $log]
  set lines [split [read $fd] \n]
  close $fd
  if {[lsearch -exact $lines "SIM PASS"] < 0} {
    error "$log did not end its run"
  }
  set machines [dict create]
  set detected [dict create]
  set run ""
  set run_enabled {}
  foreach line $lines {
    if {[regexp {^CAPTURE seed (\d+) first (\d+) patterns (\d+)$} $line -> seed first count]} {
      set run [list $first $count]
    } elseif {[regexp {^MACHINE (\d+) gate (-?\d+) value ([01])$} $line -> machine gate value]} {
      dict set machines $machine [list $gate $value]
    } elseif {[regexp {^DETECTED gate (\d+) value ([01]) pattern (\d+)$} $line -> gate value pattern]} {
      dict set detected [list $gate $value] $pattern
    } elseif {[regexp {^ENABLED gate (\d+) captures (\d+)$} $line -> gate count]} {
      lappend run_enabled $gate $count
    } elseif {[regexp {^UNKNOWN enables (\d+) bits (\d+) differences (\d+)$} $line -> enables bits differences]} {
      dict incr unknown enables $enables
      dict incr unknown bits $bits
      dict incr unknown differences $differences
    } elseif {[regexp {^STRAY differences (\d+)$} $line -> count]} {
      incr stray $count
    }
  }
  if {$run eq "" || [dict size $machines] != 2 || [llength $run_enabled] != 2 * $gate_count} {
    error "$log lacks its run, machine or enable lines"
  }
  lassign $run first count
  set grouped [expr {[lindex [dict get $machines 1] 0] == -1}]
  if {$grouped} {
    foreach {gate captures} $run_enabled {
      lset enabled $gate [expr {[lindex $enabled $gate] + $captures}]
    }
    for {set pattern $first} {$pattern < $first + $count} {incr pattern} {
      dict incr covered $pattern
    }
    dict for {key pattern} $detected {
      if {![dict exists $first_seen $key] || $pattern < [dict get $first_seen $key]} {
        dict set first_seen $key $pattern
      }
    }
  } else {
    dict for {machine fault} $machines {
      lassign $fault gate value
      set key [list $gate $value]
      lappend alone [list $key $count [expr {[dict exists $detected $key] ? [dict get $detected $key] : -1}]]
    }
  }
}

# ------------------------------------------------------------------ proofs
# Each proof left its tool's exit status: 0 equivalent, 1 not, else none.

set proofs [dict create]
foreach file [glob -nocomplain -directory $folder/proofs *.status] {
  set fd [open $file]
  set line [string trim [read $fd]]
  close $fd
  if {![regexp {^(\d+) ([01]) (\d+)$} $line -> gate value status]} {
    error "unparsed proof status in $file: $line"
  }
  dict set proofs [list $gate $value] $status
}

# ------------------------------------------------------------------ faults

proc fault_name {value} {
  return "stuck-at-$value"
}

set faults {}
for {set gate 0} {$gate < $gate_count} {incr gate} {
  set source [dict get [lindex $gates $gate] source]
  foreach value {0 1} {
    set key [list $gate $value]
    set pattern [expr {[dict exists $first_seen $key] ? [dict get $first_seen $key] : -1}]
    set proof   [expr {[dict exists $proofs $key] ? [dict get $proofs $key] : ""}]
    set high [lindex $enabled $gate]
    set level [expr {$value ? "low" : "high"}]
    set active [expr {$value ? $capture_count - $high : $high}]
    if {$pattern >= $patterns} {
      set reason "aimed pattern $pattern"
    } elseif {$pattern >= 0} {
      set reason "pattern $pattern"
    } elseif {$source ne "scan_en"} {
      set reason "open in capture (test enable from $source)"
    } elseif {[dict exists $unaimed $key]} {
      set reason "the capture proof finds no pattern"
    } elseif {$active == 0} {
      set reason "enable never $level at a capture"
    } elseif {$value} {
      set reason "enable low at $active captures, where every flop behind it reloads its own value"
    } else {
      set reason "enable high at $active captures, where no flop behind it takes a new value"
    }
    lappend faults [dict create gate $gate value $value pattern $pattern proof $proof reason $reason open \
      [expr {$source ne "scan_en"}]]
  }
}

# ------------------------------------------------------------------ plan
# Every undetected fault of a gate that capture can close is proved, and
# the first detected fault of each polarity is proved too as a control,
# which the proof must find to differ.

if {$stage eq "plan"} {
  set todo {}
  set controls [dict create]
  foreach fault $faults {
    set gate  [dict get $fault gate]
    set value [dict get $fault value]
    set name  [dict get [lindex $gates $gate] name]
    if {[dict get $fault pattern] < 0 && ![dict get $fault open]} {
      lappend todo "$gate $value $name candidate"
    } elseif {[dict get $fault pattern] >= 0 && ![dict exists $controls $value]} {
      dict set controls $value 1
      lappend todo "$gate $value $name control"
    }
  }
  set fd [open $folder/proofs.todo w]
  foreach line $todo {
    puts $fd $line
  }
  close $fd
  puts "proofs to run: [llength $todo]"
  exit 0
}

# ------------------------------------------------------------------ aim
# Every undetected fault of a gate that capture can close and that the
# proof found not redundant gets a capture proof, whose witness becomes
# an aimed pattern.

if {$stage eq "aim"} {
  set fd [open $folder/aims.todo w]
  set count 0
  foreach fault $faults {
    if {[dict get $fault pattern] < 0 && ![dict get $fault open] && [dict get $fault proof] eq "1"} {
      set gate [dict get $fault gate]
      puts $fd "$gate [dict get $fault value] [dict get [lindex $gates $gate] name]"
      incr count
    }
  }
  close $fd
  puts "capture proofs to run: $count"
  exit 0
}

# ------------------------------------------------------------------ targets

puts [format "%-34s %-28s %-26s %s" target measured limit verdict]

set gaps [expr {$capture_count - [dict size $covered]}]
set twice [llength [lmap {pattern runs} $covered {expr {$runs > 1 ? $pattern : [continue]}}]]
set outside [llength [lmap pattern [dict keys $covered] {expr {$pattern >= $capture_count ? $pattern : [continue]}}]]
report_target "patterns captured" "$patterns random, $aimed_count aimed" "$capture_count, each once" \
  [expr {$gaps == 0 && $twice == 0 && $outside == 0}]
report_target "unknown enables at capture" [dict get $unknown enables] 0 [expr {[dict get $unknown enables] == 0}]
report_target "unknown bits in fault-free unload" [dict get $unknown bits] 0 [expr {[dict get $unknown bits] == 0}]
report_target "unknown bits in faulty unloads" [dict get $unknown differences] 0 \
  [expr {[dict get $unknown differences] == 0}]
report_target "differences off the faulted gate" $stray 0 [expr {$stray == 0}]

# A fault simulated alone must be first detected where the grouped runs
# first detected it, or in neither.
set agree 0
foreach run $alone {
  lassign $run key count pattern
  set grouped [expr {[dict exists $first_seen $key] && [dict get $first_seen $key] < $count ? [dict get $first_seen $key] : -1}]
  if {$grouped == $pattern} {
    incr agree
  } else {
    report_note "[dict get [lindex $gates [lindex $key 0]] name] [fault_name [lindex $key 1]]:\
      alone in pattern $pattern, grouped in pattern $grouped"
  }
}
report_target "faults alone agreeing" "$agree of [llength $alone]" "all, at least 2" \
  [expr {$agree == [llength $alone] && $agree >= 2}]

set on_expected [llength [lmap gate $gates {expr {[dict get $gate source] eq $expected ? 1 : [continue]}}]]
report_target "gate test enables from $expected" "$on_expected of $gate_count" "every gate" \
  [expr {$on_expected == $gate_count}]

set detected 0
set detected_random 0
set redundant 0
set undecided 0
set controls_passed 0
set controls 0
set redundant_detected 0
foreach fault $faults {
  set proof [dict get $fault proof]
  if {[dict get $fault pattern] >= 0} {
    incr detected
    incr detected_random [expr {[dict get $fault pattern] < $patterns}]
    if {$proof ne ""} {
      incr controls
      incr controls_passed [expr {$proof == 1}]
      incr redundant_detected [expr {$proof == 0}]
    }
  } elseif {$proof eq "0"} {
    incr redundant
  } elseif {$proof ne "" && $proof != 1} {
    incr undecided
  }
}
set total [llength $faults]
report_target "faults proven redundant" $redundant "counted out" 1
report_target "proofs without an answer" $undecided 0 [expr {$undecided == 0}]
report_target "detected faults proven redundant" $redundant_detected 0 [expr {$redundant_detected == 0}]

if {$expected eq "test_mode"} {
  report_target "faults detected" "$detected of $total" 0 [expr {$detected == 0}]
} else {
  report_target "proof controls found to differ" "$controls_passed of $controls" "all, at least 1" \
    [expr {$controls > 0 && $controls_passed == $controls}]
  set counted [expr {$total - $redundant}]
  set share [expr {$counted > 0 ? 100.0 * $detected_random / $counted : 0.0}]
  report_target "faults detected, random patterns" [format "%d of %d (%.1f%%)" $detected_random $counted $share] \
    [format "at least %.0f%%" $goal] [expr {$share >= $goal}]

  # Each aimed pattern must detect the fault that it was made for
  set hits 0
  dict for {pattern key} $aimed {
    if {[dict exists $first_seen $key] && [dict get $first_seen $key] >= $patterns} {
      incr hits
    } else {
      report_note "aimed pattern $pattern missed [dict get [lindex $gates [lindex $key 0]] name]\
        [fault_name [lindex $key 1]]"
    }
  }
  report_target "aimed patterns detecting own fault" "$hits of $aimed_count" "all" [expr {$hits == $aimed_count}]
  report_target "faults detected, all patterns" "$detected of $counted" "every one not redundant" \
    [expr {$detected == $counted}]
  set open [llength [lmap fault $faults {expr {[dict get $fault open] && [dict get $fault pattern] < 0 ? 1 : [continue]}}]]
  report_target "undetected at open gates" $open 0 [expr {$open == 0}]
}

# ------------------------------------------------------------------ undetected faults
# A gate with an undetected fault gets one line. It fails where the run
# expects scan_en and the gate is open in capture or a fault is not proven
# redundant, or where the run expects test_mode and a fault was detected.

proc proof_text {proof} {
  switch -- $proof {
    ""      { return "not proved" }
    0       { return "proven redundant" }
    1       { return "not redundant" }
    default { return "proof without an answer (exit $proof)" }
  }
}

foreach {first second} $faults {
  set gate [lindex $gates [dict get $first gate]]
  set missed [expr {[dict get $first pattern] < 0 || [dict get $second pattern] < 0}]
  if {$expected eq "test_mode"} {
    if {[dict get $first pattern] >= 0 || [dict get $second pattern] >= 0} {
      puts "FAIL [dict get $gate name] detected with the test enable from [dict get $gate source]"
    }
    continue
  }
  if {!$missed} {
    continue
  }
  set parts {}
  foreach fault [list $first $second] {
    if {[dict get $fault pattern] < 0} {
      lappend parts "[fault_name [dict get $fault value]] undetected ([proof_text [dict get $fault proof]])"
    } else {
      lappend parts "[fault_name [dict get $fault value]] detected"
    }
  }
  set reasons [lsort -unique [lmap fault [list $first $second] {
    expr {[dict get $fault pattern] < 0 ? [dict get $fault reason] : [continue]}
  }]]
  set escaped [llength [lmap fault [list $first $second] {
    expr {[dict get $fault pattern] < 0 && [dict get $fault proof] ne "0" ? 1 : [continue]}
  }]]
  set verdict [expr {[dict get $first open] || $escaped > 0 ? "FAIL" : "    "}]
  puts "$verdict [dict get $gate name] [join $parts {, }]: [join $reasons {; }]"
}

# ------------------------------------------------------------------ table

set netlist [need_env CAPTURE_NETLIST]
set fd [open $folder/fault_table.txt w]
puts $fd "# Generated by scripts/capture_report.tcl"
puts $fd "# netlist   $netlist (sha256 [string range [lindex [exec sha256sum $netlist] 0] 0 15])"
puts $fd "# patterns  $patterns random (seed $seed) and $aimed_count aimed from capture proofs (numbered from $patterns)"
puts $fd "# expected  test enable on every gate: $expected"
puts $fd [format "%-78s %-11s %-10s %-30s %s" gate fault result redundancy reason]
foreach fault $faults {
  set gate [lindex $gates [dict get $fault gate]]
  set result [expr {[dict get $fault pattern] >= 0 ? "detected" : "undetected"}]
  set proof [expr {[dict get $fault pattern] >= 0 && [dict get $fault proof] eq "" ? "" : [proof_text [dict get $fault proof]]}]
  puts $fd [format "%-78s %-11s %-10s %-30s %s" [dict get $gate name] [fault_name [dict get $fault value]] $result \
    $proof [dict get $fault reason]]
}
close $fd
puts "fault table: $folder/fault_table.txt"

}
