# ------------------------------------------------------------------------------
# two_tile_check.tcl : ring hop against flat timing and budgets
# ------------------------------------------------------------------------------

set results  $::env(TWO_TILE_DIR)
set runs     $::env(TWO_TILE_RUNS)
set limit_ps $::env(TWO_TILE_LIMIT_PS)
set inside   [dict create 130 $::env(TWO_TILE_INSIDE_130) 115 $::env(TWO_TILE_INSIDE_115)]

proc fail_to_run {message} {
  puts "TWO TILE FAIL ($message)"
  exit 2
}

# Rows of fields tab-separated, numbers or none from column first on.
proc read_rows {file fields first} {
  if {![file readable $file]} {
    fail_to_run "no result $file"
  }
  set channel [open $file r]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  if {[llength $lines] == 0} {
    fail_to_run "no row in $file"
  }
  foreach line $lines {
    set values [split $line \t]
    if {[llength $values] != $fields} {
      fail_to_run "unparsed row in $file: $line"
    }
    foreach value [lrange $values $first end] {
      if {$value ne "none" && ![string is double -strict $value]} {
        fail_to_run "unparsed row in $file: $line"
      }
    }
  }
  return $lines
}

proc number {value} {
  return [expr {$value eq "none" ? "-" : [format %.3f $value]}]
}

# The tile_a output that must drive each tile_b input.
proc ring_source {port} {
  return tile_a/[string map {ring_in_ ring_out_} $port]
}

set ports ring_in_valid
for {set bit 0} {$bit < 64} {incr bit} {
  lappend ports "ring_in_data\[$bit\]"
}

set misses 0
set rows 0
set notes {}
set kinds {path slack model budget limit}
set counts [dict create {*}[concat {*}[lmap kind $kinds {list $kind 0}]]]
proc miss {kind message} {
  global misses notes counts
  incr misses
  dict incr counts $kind
  dict lappend notes $kind "  FAIL $message"
}

set summary_format "%-10s %-5s %-5s %-6s %8s  %-17s %8s %8s %8s %8s %8s"
set summary [list [format $summary_format mode corner grade check slack port "a model" "a flat" "b model" "b flat" \
  "budget"]]
set worst_difference {0.0 ""}

foreach run $runs {
  lassign [split $run :] mode corner
  set top  [read_rows $results/top_${mode}_$corner.tsv 12 6]
  set flat [read_rows $results/flat_${mode}_$corner.tsv 10 5]

  # ---------------------------------------------------------------- flat parts of each port
  set flat_parts {}
  foreach line $flat {
    lassign [split $line \t] row_mode row_corner check port source tile_a_part tile_b_part slew_rise slew_fall mean
    if {$row_mode ne $mode || $row_corner ne $corner} {
      fail_to_run "row of another run in flat_${mode}_$corner.tsv: $line"
    }
    dict set flat_parts $port $check [list $tile_a_part $tile_b_part $mean]
  }

  # ---------------------------------------------------------------- each path of the top
  set seen {}
  set worst {}
  set least {}
  foreach line $top {
    lassign [split $line \t] row_mode row_corner grade check port source slack tile_a_part tile_b_part
    if {$row_mode ne $mode || $row_corner ne $corner} {
      fail_to_run "row of another run in top_${mode}_$corner.tsv: $line"
    }
    incr rows
    dict set seen $grade $check $port 1
    set name "$mode $corner $grade MHz $check $port"

    if {$slack eq "none"} {
      miss path "$name: no path from tile_a into the ring input"
      continue
    }
    if {$source ne [ring_source $port]} {
      miss path "$name: launched through $source, expected [ring_source $port]"
    }
    if {$slack < 0} {
      miss slack "$name: slack $slack ns"
    }

    # Model against flat timing of the same tile. The parts do not depend
    # on the period, so the 130 MHz rows are compared.
    if {![dict exists $flat_parts $port $check]} {
      miss path "$name: no flat timing row"
      continue
    }
    lassign [dict get $flat_parts $port $check] flat_a flat_b mean
    if {$flat_a eq "none" || $flat_b eq "none" || $mean eq "none"} {
      miss path "$name: flat timing found no path"
      continue
    }
    if {$grade == 130} {
      foreach tile {a b} model [list $tile_a_part $tile_b_part] flat [list $flat_a $flat_b] {
        set difference [expr {($model - $flat) * 1000.0}]
        if {abs($difference) > [lindex $worst_difference 0]} {
          set worst_difference [list [expr {abs($difference)}] "$mode $corner $check tile $tile $port"]
        }
        if {abs($difference) > $limit_ps} {
          miss model [format "%s: tile %s part %.4f ns in the model, %.4f ns flat (%+.1f ps)" $name $tile $model $flat \
            $difference]
        }
      }
    }

    # Budgets count from the tile's mean clock arrival. Setup: each part
    # within the time left inside. Hold: the outside minimum delay is 0.
    if {$check eq "setup"} {
      set output_part [expr {$tile_a_part - $mean}]
      set input_part  [expr {$tile_b_part + $mean}]
      set margin [expr {[dict get $inside $grade] - max($output_part, $input_part)}]
    } else {
      set output_part [expr {$tile_a_part - $mean}]
      set input_part  [expr {$mean - $tile_b_part}]
      set margin [expr {min($output_part, $input_part)}]
    }
    if {$margin < 0} {
      miss budget [format "%s: over its budget by %.4f ns (output part %.4f, input part %.4f ns)" $name [expr {-$margin}] \
        $output_part $input_part]
    }

    set key [list $grade $check]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $port $tile_a_part $flat_a $tile_b_part $flat_b]
    }
    if {![dict exists $least $key] || $margin < [dict get $least $key]} {
      dict set least $key $margin
    }
  }

  # ---------------------------------------------------------------- limits at the hop
  foreach line [read_rows $results/limits_${mode}_$corner.tsv 6 6] {
    lassign [split $line \t] row_mode row_corner kind pin limit value
    if {$kind eq "none"} {
      continue
    }
    if {$kind ni {slew capacitance} || ![string is double -strict $limit] || ![string is double -strict $value]} {
      fail_to_run "unparsed row in limits_${mode}_$corner.tsv: $line"
    }
    miss limit "$mode $corner max $kind at $pin: $value against the model's limit $limit"
  }

  # ---------------------------------------------------------------- every port at every grade and check
  foreach grade {130 115} {
    foreach check {setup hold} {
      foreach port $ports {
        if {![dict exists $seen $grade $check $port]} {
          miss path "$mode $corner $grade MHz $check $port: no row"
        }
      }
      if {[dict exists $worst [list $grade $check]]} {
        lassign [dict get $worst [list $grade $check]] slack port model_a flat_a model_b flat_b
        set margin [dict get $least [list $grade $check]]
        lappend summary [format $summary_format $mode $corner $grade $check [number $slack] $port [number $model_a] \
          [number $flat_a] [number $model_b] [number $flat_b] [number $margin]]
      }
    }
  }
}

puts [join $summary \n]
puts [format "largest model less flat: %.1f ps (%s), limit %.1f ps" {*}$worst_difference $limit_ps]
puts "misses: [join [lmap kind $kinds {format "%s %d" $kind [dict get $counts $kind]}] {, }]"
if {$misses > 0} {
  # A missing path or a slack first, then the first misses of each kind.
  foreach kind $kinds {
    if {[dict exists $notes $kind]} {
      set lines [dict get $notes $kind]
      puts [join [lrange $lines 0 9] \n]
      if {[llength $lines] > 10} {
        puts "  ... [expr {[llength $lines] - 10}] more $kind misses"
      }
    }
  }
  puts "TWO TILE FAIL ($misses misses in $rows paths)"
  exit 1
}
puts "TWO TILE PASS ($rows paths)"
exit 0
