# ------------------------------------------------------------------------------
# capture_aims.tcl : aimed capture patterns from capture proof witnesses
# ------------------------------------------------------------------------------
# usage: tclsh scripts/capture_aims.tcl

source [file join [file dirname [info script]] check_lib.tcl]

run_check "CAPTURE AIMS" {

set folder [need_env CAPTURE_DIR]
set first  [need_env CAPTURE_PATTERNS]
puts [format "%-34s %-28s %-26s %s" target measured limit verdict]

# ------------------------------------------------------------------ tables

set places [dict create]
set fd [open [need_file $folder/flops.tsv]]
gets $fd
while {[gets $fd line] >= 0} {
  lassign [split $line \t] place chain flop parity
  dict set places $flop [list $place $parity]
}
close $fd
if {[dict size $places] == 0} {
  error "no chained flop in $folder/flops.tsv"
}

set inputs [dict create]
set fd [open [need_file $folder/inputs.txt]]
while {[gets $fd line] >= 0} {
  dict set inputs $line 1
}
close $fd

# The bench holds the clocks, resets and test ports itself
set held {^(clk|aclk|rst_n|aresetn|test_mode|scan_en|scan_in\[\d+\])$}

# ------------------------------------------------------------------ witnesses
# One pattern a fault, numbered after the random set. A proof that finds
# the tied pin equivalent in capture leaves its fault without a pattern.

set aims {}
set fd [open [need_file $folder/aims.todo]]
while {[gets $fd line] >= 0} {
  if {[llength $line] != 3} {
    error "unparsed line in aims.todo: $line"
  }
  lappend aims $line
}
close $fd

set patterns {}
set untestable {}
set registers 0
set registers_found 0
set driven 0
set driven_found 0
set others 0
set whole 0
foreach aim $aims {
  lassign $aim gate value name
  set work $folder/aims/${gate}_$value
  set fd [open [need_file $work.status]]
  set status [lindex [string trim [read $fd]] 2]
  close $fd
  if {$status == 0} {
    lappend untestable $aim
    continue
  }
  if {$status != 1} {
    error "capture proof of $name stuck-at-$value gave no answer (exit $status, folder $work)"
  }

  set loads {}
  set drives {}
  set frames 0
  set complete no
  set fd [open [need_file $work/witness.txt]]
  while {[gets $fd line] >= 0} {
    if {[regexp {^frames (\d+)$} $line -> frames]} {
      continue
    } elseif {[regexp {^complete (yes|no)$} $line -> complete]} {
      continue
    } elseif {![regexp {^(register|input|other) (\S+) ([01])$} $line -> kind object bit]} {
      error "unparsed witness line in $work/witness.txt: $line"
    }
    switch $kind {
      register {
        incr registers
        if {[dict exists $places $object]} {
          incr registers_found
          lappend loads $object $bit
        } else {
          report_note "$name stuck-at-$value: register $object is on no chain"
        }
      }
      input {
        incr driven
        if {[dict exists $inputs $object] && ![regexp $held $object]} {
          incr driven_found
          lappend drives $object $bit
        } else {
          report_note "$name stuck-at-$value: $object is not an input that the bench drives"
        }
      }
      other {
        incr others
        report_note "$name stuck-at-$value: witness value of $object, which a load cannot set"
      }
    }
  }
  close $fd
  incr whole [expr {$frames == 1 && $complete eq "yes"}]
  lappend patterns [list [expr {$first + [llength $patterns]}] $gate $value $name $loads $drives]
}

report_target "capture proofs with a pattern" "[llength $patterns] of [llength $aims]" "counted" 1
report_target "witnesses of one whole frame" "$whole of [llength $patterns]" "all" \
  [expr {$whole == [llength $patterns]}]
report_target "aimed registers on a chain" "$registers_found of $registers" "all" \
  [expr {$registers_found == $registers}]
report_target "aimed inputs driven by the bench" "$driven_found of $driven" "all" \
  [expr {$driven_found == $driven}]
report_target "other witness values" $others 0 [expr {$others == 0}]
foreach aim $untestable {
  report_note "[lindex $aim 2] stuck-at-[lindex $aim 1]: the capture proof finds no pattern"
}

# ------------------------------------------------------------------ bench include
# A load bit is the register value through the inversions before its SCD.

set fd [open $folder/capture_aims.svh w]
puts $fd "// Written by scripts/capture_aims.tcl from the capture proofs in $folder/aims"
puts $fd "function automatic int aimed_bit(input int pattern, input int place);"
foreach pattern $patterns {
  lassign $pattern number gate value name loads
  puts $fd "  if (pattern == $number) begin"
  puts $fd "    case (place)"
  foreach {flop bit} $loads {
    lassign [dict get $places $flop] place parity
    puts $fd "      $place: return [expr {$bit ^ $parity}];"
  }
  puts $fd "      default: ;"
  puts $fd "    endcase"
  puts $fd "  end"
}
puts $fd "  return -1;"
puts $fd "endfunction"
puts $fd ""
puts $fd "task automatic aim_inputs(input int pattern);"
foreach pattern $patterns {
  lassign $pattern number gate value name loads drives
  puts $fd "  if (pattern == $number) begin"
  foreach {port bit} $drives {
    puts $fd "    $port = 1'b$bit;"
  }
  puts $fd "  end"
}
puts $fd "endtask"
puts $fd ""
puts $fd "task automatic check_aimed_load(input int pattern);"
foreach pattern $patterns {
  lassign $pattern number gate value name loads
  puts $fd "  if (pattern == $number) begin"
  foreach {flop bit} $loads {
    puts $fd "    check_load(pattern, \"$flop\", g_machine\[0\].dut.\\$flop .Q, 1'b$bit);"
  }
  puts $fd "  end"
}
puts $fd "endtask"
close $fd

set fd [open $folder/aims.tsv w]
puts $fd [join {pattern gate value name registers inputs} \t]
foreach pattern $patterns {
  lassign $pattern number gate value name loads drives
  puts $fd [join [list $number $gate $value $name [expr {[llength $loads] / 2}] [expr {[llength $drives] / 2}]] \t]
}
foreach aim $untestable {
  lassign $aim gate value name
  puts $fd [join [list -1 $gate $value $name 0 0] \t]
}
close $fd
puts "aimed patterns: [llength $patterns], from $first"

}
