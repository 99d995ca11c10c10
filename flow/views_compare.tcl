# ------------------------------------------------------------------------------
# views_compare.tcl : timing models against flat timing of the layout
# ------------------------------------------------------------------------------

set views   $::env(VIEW_DIR)
set results $views/compare
if {[info exists ::env(VIEW_COMPARE_DIR)]} {
  set results $::env(VIEW_COMPARE_DIR)
}
file mkdir $results

# ------------------------------------------------------------------ table of all runs
# VIEW_KIND=table prints the rows of every mode and corner and the largest
# difference, and fails where one is over the limit or where only one side
# has an arc.

if {$::env(VIEW_KIND) eq "table"} {
  set limit_ps $::env(VIEW_COMPARE_LIMIT_PS)
  set files [lmap run $::env(VIEW_RUNS) {file join $results $run.tsv}]
  foreach file $files {
    if {![file readable $file]} {
      puts "VIEW COMPARE FAIL (no result $file)"
      exit 2
    }
  }

  set format "%-10s %-5s %-22s %-18s %-5s %10s %10s %9s"
  puts [format $format mode corner quantity port clock model flat "diff ps"]
  set rows 0
  set misses 0
  set worst {0.0 ""}
  foreach file $files {
    set channel [open $file r]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    if {[llength $lines] == 0} {
      puts "VIEW COMPARE FAIL (no row in $file)"
      exit 2
    }
    set worst_here {0.0 ""}
    foreach line $lines {
      if {[llength [split $line \t]] != 7} {
        puts "VIEW COMPARE FAIL (unparsed row in $file: $line)"
        exit 2
      }
      lassign [split $line \t] mode corner quantity port clock model flat
      incr rows
      set name "$mode $corner $quantity $port"
      if {[string is double -strict $model] && [string is double -strict $flat]} {
        set diff [expr {($model - $flat) * 1000.0}]
        set shown [format %.1f $diff]
        if {abs($diff) > [lindex $worst_here 0]} {
          set worst_here [list [expr {abs($diff)}] $name]
        }
        if {abs($diff) > $limit_ps} {
          append shown " FAIL"
          incr misses
        }
      } elseif {$model in {constant none} && $flat eq "none"} {
        set shown "-"
      } else {
        set shown "FAIL"
        incr misses
      }
      puts [format $format $mode $corner $quantity $port $clock $model $flat $shown]
    }
    puts [format "largest difference %s %s: %.1f ps (%s)" $mode $corner {*}$worst_here]
    if {[lindex $worst_here 0] >= [lindex $worst 0]} {
      set worst $worst_here
    }
  }

  puts [format "largest difference of all: %.1f ps (%s), limit %.1f ps" {*}$worst $limit_ps]
  if {$misses > 0} {
    puts "VIEW COMPARE FAIL ($misses of $rows rows missed)"
    exit 1
  }
  puts "VIEW COMPARE PASS ($rows rows)"
  exit 0
}

# ------------------------------------------------------------------ one mode and corner

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set model_file $views/mullein_hil_${mode}_$corner.lib
if {[info exists ::env(VIEW_MODEL)]} {
  set model_file $::env(VIEW_MODEL)
}

set inputs  {hub_in_valid hub_in_data[0] hub_out_ready ring_in_valid ring_in_data[63] s_axi_awvalid s_axi_wdata[0] s_axi_rready}
set outputs {hub_in_ready hub_out_data[143] ring_out_valid ring_out_data[0] s_axi_bvalid s_axi_rdata[0] scan_out[0]}
set clocks  {clk aclk}

# ------------------------------------------------------------------ Liberty model
# Each pin's timing groups and the table templates. A line that does not
# parse stops the run.

proc unquote {text} {
  return [string trim [string trim $text] \"]
}

proc read_model {path} {
  set channel [open $path r]
  set text [string map [list "\\\n" ""] [read $channel]]
  close $channel

  set templates {}
  set pins {}
  set stack {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match "/\**" $line]} {
      continue
    }
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group argument]} {
      lappend stack [dict create group $group name [unquote $argument] attributes {} children {}]
    } elseif {$line eq "\}"} {
      set frame [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set attributes [dict get $frame attributes]
      switch -- [dict get $frame group] {
        lu_table_template {
          dict set templates [dict get $frame name] $attributes
        }
        pin {
          dict set pins [dict get $frame name] [dict create attributes $attributes timings [dict get $frame children]]
        }
        timing {
          set timing $attributes
          dict set timing tables {}
          foreach table [dict get $frame children] {
            dict set timing tables [dict get $table group] $table
          }
          set parent [lindex $stack end]
          dict lappend parent children $timing
          lset stack end $parent
        }
        cell_rise - cell_fall - rise_constraint - fall_constraint {
          set parent [lindex $stack end]
          dict lappend parent children [dict create group [dict get $frame group] template [dict get $frame name] \
            attributes $attributes]
          lset stack end $parent
        }
      }
    } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> key value]} {
      set frame [lindex $stack end]
      dict set frame attributes $key [unquote $value]
      lset stack end $frame
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
      set frame [lindex $stack end]
      dict set frame attributes $key $value
      lset stack end $frame
    } else {
      error "$path:$number: unparsed line: $line"
    }
  }
  if {[llength $stack] != 0} {
    error "$path: unbalanced braces"
  }
  return [dict create templates $templates pins $pins]
}

proc numbers {text} {
  return [lmap row [regexp -all -inline {"[^"]*"} $text] {split [string trim $row \"] ,}]
}

proc interpolate {axis values x} {
  if {[llength $axis] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $axis] - 2}]
  set index 0
  while {$index < $last && $x > [lindex $axis $index+1]} {
    incr index
  }
  lassign [lrange $axis $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Value of a table at a point, a dict of Liberty variables.
proc table_at {model table point} {
  set rows [numbers [dict get $table attributes values]]
  if {[dict get $table template] eq "scalar"} {
    return [lindex $rows 0 0]
  }
  set template [dict get [dict get $model templates] [dict get $table template]]
  set axes {}
  foreach axis {1 2} {
    if {![dict exists $template variable_$axis]} {
      continue
    }
    set index [dict get $template index_$axis]
    if {[dict exists $table attributes index_$axis]} {
      set index [dict get $table attributes index_$axis]
    }
    lappend axes [dict get $template variable_$axis] [lindex [numbers $index] 0]
  }
  if {[llength $axes] == 2} {
    lassign $axes variable axis
    return [interpolate $axis [lindex $rows 0] [dict get $point $variable]]
  }
  lassign $axes variable_1 axis_1 variable_2 axis_2
  set column [lmap row $rows {interpolate $axis_2 $row [dict get $point $variable_2]}]
  return [interpolate $axis_1 $column [dict get $point $variable_1]]
}

# Worst value over the timing groups of a pin, or none where it has no
# such group. kind is late or early for clock-to-output: the model keeps
# its early arcs in the groups with an sdf_cond.
proc model_value {model pin type clock tables pick point {kind any}} {
  if {![dict exists $model pins $pin]} {
    error "the model has no pin $pin"
  }
  set found {}
  foreach timing [dict get $model pins $pin timings] {
    if {[dict get $timing timing_type] ne $type} {
      continue
    }
    if {$clock ne "" && [dict get $timing related_pin] ne $clock} {
      continue
    }
    set early [dict exists $timing sdf_cond]
    if {($kind eq "late" && $early) || ($kind eq "early" && !$early)} {
      continue
    }
    foreach table $tables {
      if {[dict exists $timing tables $table]} {
        lappend found [table_at $model [dict get $timing tables $table] $point]
      }
    }
  }
  if {[llength $found] == 0} {
    return none
  }
  return [tcl::mathfunc::$pick {*}$found]
}

set model [read_model $model_file]

# ------------------------------------------------------------------ flat timing
# The same libraries, parasitics and constraints as the model's session.

source [file join [file dirname [info script]] views_session.tcl]

# The model carries no clock uncertainty, which the chip adds, so the flat
# timing drops it too.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Inputs have no driving cell and no transition, so every port and clock
# pin switches in zero time. Outputs see the load of the constraints.
set port_constraints [open $constraints_dir/mullein_hil_ports.sdc r]
if {![regexp {\nset_load\s+([0-9.]+)\s+\[all_outputs\]} [read $port_constraints] -> output_load]} {
  error "no output load in $constraints_dir/mullein_hil_ports.sdc"
}
close $port_constraints
set point [dict create related_pin_transition 0.0 constrained_pin_transition 0.0 input_net_transition 0.0 \
  total_output_net_capacitance 0.0]

source [file join [file dirname [info script]] timing_paths.tcl]

proc clock_name {clock} {
  return [get_name $clock]
}

set rows {}
proc add_row {quantity port clock model flat} {
  global rows mode corner
  foreach value {model flat} {
    if {[string is double -strict [set $value]]} {
      set $value [format %.4f [set $value]]
    }
  }
  lappend rows [join [list $mode $corner $quantity $port $clock $model $flat] \t]
}

# ------------------------------------------------------------------ inputs
# The model's setup is the data path plus the register's setup less the
# early capture clock, seen from the clock port. The flat figure is the
# same sum taken from the worst path: capture edge less the port's arrival
# and the slack. Both clocks rise at 0, so the capture edge is one period
# of the capturing clock. Hold is the late capture clock plus the
# register's hold less the early data path, at the edge at 0.

foreach port $inputs {
  set path [worst_path -from [get_ports $port] -path_delay max]
  if {$path eq ""} {
    set clock [lindex $clocks 0]
    set flat none
  } else {
    set clock [clock_name [get_property $path endpoint_clock]]
    set flat [expr {[get_property [get_clocks $clock] period] - [start_arrival $path] - [get_property $path slack]}]
  }
  add_row setup $port $clock \
    [model_value $model $port setup_rising $clock {rise_constraint fall_constraint} max $point] $flat

  set path [worst_path -from [get_ports $port] -path_delay min]
  if {$path eq ""} {
    set flat none
  } else {
    set clock [clock_name [get_property $path endpoint_clock]]
    set flat [expr {[start_arrival $path] - [get_property $path slack]}]
  }
  add_row hold $port $clock \
    [model_value $model $port hold_rising $clock {rise_constraint fall_constraint} max $point] $flat
}

# ------------------------------------------------------------------ outputs
# Clock-to-output from the clock port to the output port, late and early,
# over the paths that registers launch. The model's delay arcs carry no
# derate, because the chip's derate applies to them as to any cell, so
# they are compared with the flat timing without one. Each output pin
# holds the capacitance of its wire inside the tile, and the tables count
# it in the total load.

unset_timing_derate
set launch_pins [all_registers -clock_pins]
foreach port $outputs {
  set attributes [dict get $model pins $port attributes]
  set constant [expr {[dict exists $attributes same_signal] && [dict get $attributes same_signal] in {0 1}}]
  dict set point total_output_net_capacitance [expr {$output_load + [dict get $attributes capacitance]}]
  foreach {quantity delay kind pick} {"clock-to-output max" max late max "clock-to-output min" min early min} {
    set path [worst_path -from $launch_pins -to [get_ports $port] -path_delay $delay]
    if {$path eq ""} {
      set clock [lindex $clocks 0]
      set flat none
    } else {
      set clock [clock_name [get_property $path startpoint_clock]]
      set flat [get_property $path arrival]
    }
    if {$constant} {
      set value constant
    } else {
      set value [model_value $model $port rising_edge $clock {cell_rise cell_fall} $pick $point $kind]
    }
    add_row $quantity $port $clock $value $flat
  }
}

# ------------------------------------------------------------------ clock insertion
# The earliest and the latest rising edge at a register of each clock, as
# the timer reports the clock's latency, against the clock tree arcs.

foreach clock $clocks {
  with_output_to_variable report {report_clock_latency -clock $clock -digits 6}
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $report -> early late]} {
    error "no rising latency of $clock in the report:\n$report"
  }
  add_row "insertion min" $clock $clock \
    [model_value $model $clock min_clock_tree_path "" cell_rise min $point] $early
  add_row "insertion max" $clock $clock \
    [model_value $model $clock max_clock_tree_path "" cell_rise max $point] $late
}

# ------------------------------------------------------------------ result

set channel [open $results/${mode}_$corner.tsv w]
puts $channel [join $rows \n]
close $channel
foreach row $rows {
  puts [join [split $row \t] "  "]
}
