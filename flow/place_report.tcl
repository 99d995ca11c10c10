# ------------------------------------------------------------------------------
# place_report.tcl : timing, utilization and congestion after placement
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out_dir $::env(PLACE_REPORT_DIR)

# ------------------------------------------------------------------ timing

estimate_parasitics -placement
puts "timing: setup, both corners, placement parasitics"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -digits 3
report_design_area

# ------------------------------------------------------------------ utilization

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "utilization: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%%" \
  $cell_area $macro_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------ areas of interest
# The channels lie between the trace buffers, the trace rows span their
# height across the core.

set trace_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend trace_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set trace_boxes [lsort -integer -index 0 $trace_boxes]
set rows_ly [tcl::mathfunc::min {*}[lmap box $trace_boxes {lindex $box 1}]]
set rows_uy [tcl::mathfunc::max {*}[lmap box $trace_boxes {lindex $box 3}]]
set edges [lsort -integer -unique [lmap box $trace_boxes {lindex $box 0}]]
set right [lsort -integer -unique [lmap box $trace_boxes {lindex $box 2}]]
set areas [list \
  west_channel  [list [lindex $right 0] $rows_ly [lindex $edges 1] $rows_uy] \
  east_channel  [list [lindex $right 1] $rows_ly [lindex $edges 2] $rows_uy] \
  trace_rows    [list [$core xMin] $rows_ly [$core xMax] $rows_uy]]

# ------------------------------------------------------------------ global route

source $::env(FASTROUTE_TCL)
set report_file $out_dir/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report_file

# The per-layer table above covers the whole die. Each entry of the
# congestion report names a direction, its overflow and a gcell, and is
# counted here against the channels and the trace rows.
set fd [open $report_file]
set markers [read $fd]
close $fd
set counts {}
foreach entry [lrange [split [string map {"violation type:" \x01} $markers] \x01] 1 end] {
  if {![regexp {^\s*(\w+) congestion} $entry -> direction]
      || ![regexp {congestion:(\d+)} $entry -> overflow]
      || ![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $entry -> x1 y1 x2 y2]} {
    utl::error FLW 970 "unread congestion entry: [string range $entry 0 80]"
  }
  set x [expr {($x1 + $x2) / 2 * $dbu}]
  set y [expr {($y1 + $y2) / 2 * $dbu}]
  foreach {name box} $areas {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      dict incr counts "$name $direction gcells"
      dict incr counts "$name $direction tracks" $overflow
    }
  }
}
puts "congestion: overflowing gcells and tracks by area and direction"
foreach {name -} $areas {
  set line "  [format %-13s $name]"
  foreach direction {Vertical Horizontal} {
    foreach what {gcells tracks} {
      set key "$name $direction $what"
      append line [format " %s %s %d" [string tolower $direction] $what \
        [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
    }
  }
  puts $line
}

write_def $out_dir/3_place.def
