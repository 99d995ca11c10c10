# ------------------------------------------------------------------------------
# check_floorplan.tcl : outline, pins, macros, fence, layers and chains
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

run_check "FLOORPLAN CHECK" {

set def_file   [need_env CHECK_DEF]
set stage      [need_env CHECK_STAGE]
set config     [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set lanes      [expr {[info exists ::env(LANES)] ? $::env(LANES) : 6}]
if {$stage ni {floorplan placed}} {
  error "CHECK_STAGE must be floorplan or placed, not $stage"
}

# ------------------------------------------------------------------ limits
# Placement adds repair buffers and tie cells, so a placed layout may
# stand a few points above the starting utilization.

set ratio_target      1.5
set ratio_tolerance   0.01
set start_util_low    50.0
set start_util_high   56.0
set placed_util_high  60.0
set target_util       53
set row_gap_least     3.78
set flush_tolerance   0.01
set chain_count       12
set chain_longest     800

set block [read_layout $def_file]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

puts "layout: $def_file (stage $stage)"
puts [format "%-34s %-28s %-26s %s" target measured limit verdict]

# ------------------------------------------------------------------ outline

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
report_target "outline width/height" [format "%.2f/%.2f = %.4f" $die_width $die_height $ratio] \
  [format "%.2f to %.2f" [expr {$ratio_target * (1 - $ratio_tolerance)}] [expr {$ratio_target * (1 + $ratio_tolerance)}]] \
  [expr {abs($ratio / $ratio_target - 1) <= $ratio_tolerance}]

# ------------------------------------------------------------------ utilization

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set util_high [expr {$stage eq "floorplan" ? $start_util_high : $placed_util_high}]
report_target "utilization (cells+macros)/core" [format "%.2f%%" $utilization] \
  [format "%.0f to %.0f%%" $start_util_low $util_high] \
  [expr {$utilization >= $start_util_low && $utilization <= $util_high}]

set fd [open [need_file $config]]
set config_text [read $fd]
close $fd
set setting none
regexp -line {^\s*export\s+TARGET_UTILIZATION\s*\??=\s*(\S+)} $config_text -> setting
report_target "flow TARGET_UTILIZATION" $setting $target_util [expr {$setting eq $target_util}]

# ------------------------------------------------------------------ fence

set region [$block findRegion solver]
if {$region eq "NULL"} {
  report_target "solver fence" missing "region solver" 0
  error "no region named solver, so the fence, macro and pin targets cannot be measured"
}
set fence [lindex [$region getBoundaries] 0]
report_target "solver fence type" [$region getRegionType] EXCLUSIVE \
  [expr {[$region getRegionType] eq "EXCLUSIVE"}]
report_target "solver fence boxes" [llength [$region getBoundaries]] 1 \
  [expr {[llength [$region getBoundaries]] == 1}]

set group [$block findGroup solver]
set solver_outside_group {}
set foreign_in_group {}
set member_outside_fence {}
set stranger_inside_fence {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "solver"}]
  lassign [centre_of $inst] x y
  set placed [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
  set inside [expr {$placed && [inside_box $x $y $fence]}]
  if {[is_solver_name $name] && !$member} {
    lappend solver_outside_group $name
  }
  # Repair and the tree builder add cells without a module in their names,
  # so after placement only named units, registers and macros count.
  if {$member && ![is_solver_name $name] && ![is_spare_name $name]} {
    set other_unit [regexp {^u_[a-z_0-9]+[./]} $name]
    set storage [expr {[is_flop $inst] || [[$inst getMaster] isBlock]}]
    if {$stage eq "floorplan" || $other_unit || $storage} {
      lappend foreign_in_group $name
    }
  }
  if {$member && $placed && !$inside} {
    lappend member_outside_fence $name
  }
  if {!$member && $inside} {
    lappend stranger_inside_fence $name
  }
}
report_target "u_solver cells outside the group" [llength $solver_outside_group] 0 \
  [expr {[llength $solver_outside_group] == 0}]
report_target "other cells in the group" [llength $foreign_in_group] 0 \
  [expr {[llength $foreign_in_group] == 0}]
report_target "group cells outside the fence" [llength $member_outside_fence] 0 \
  [expr {[llength $member_outside_fence] == 0}]
report_target "other cells inside the fence" [llength $stranger_inside_fence] 0 \
  [expr {[llength $stranger_inside_fence] == 0}]
foreach {label names} [list "not in group" $solver_outside_group "foreign in group" $foreign_in_group \
                         "outside fence" $member_outside_fence "inside fence" $stranger_inside_fence] {
  if {[llength $names] > 0} {
    report_note "$label: [lrange $names 0 4]"
  }
}

# ------------------------------------------------------------------ regions
# The solver region is the fence and the always-on strip is the core above
# it. Cells count by group, so an unplaced floorplan is measured too. The
# cells must fit the area that the region's macros leave at the global
# placement density.

set place_density none
regexp -line {^\s*export\s+PLACE_DENSITY\s*\??=\s*(\S+)} $config_text -> place_density
if {![string is double -strict $place_density]} {
  error "PLACE_DENSITY is not set in $config"
}
set density_limit [expr {100.0 * $place_density}]

set region_area [dict create \
  solver [expr {[um [expr {[$fence xMax] - [$fence xMin]}]] * [um [expr {[$fence yMax] - [$fence yMin]}]]}] \
  strip  [expr {[um [$core dx]] * [um [expr {[$core yMax] - [$fence yMax]}]]}]]
set region_cells  [dict create solver 0.0 strip 0.0]
set region_macros [dict create solver 0.0 strip 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "solver"}]
  set key [expr {$member ? "solver" : "strip"}]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set region_macros $key [expr {[dict get $region_macros $key] + $area}]
  } else {
    dict set region_cells $key [expr {[dict get $region_cells $key] + $area}]
  }
}
foreach {key label} {strip "always-on strip" solver "solver region"} {
  set total [dict get $region_area $key]
  set free  [expr {$total - [dict get $region_macros $key]}]
  if {$total <= 0 || $free <= 0} {
    error [format "the %s has no room for cells (%.1f um2, %.1f um2 without macros)" $label $total $free]
  }
  set used [expr {100.0 * ([dict get $region_cells $key] + [dict get $region_macros $key]) / $total}]
  set packed [expr {100.0 * [dict get $region_cells $key] / $free}]
  report_target "$label utilization" [format "%.2f%%, cells %.2f%%" $used $packed] \
    [format "cells <= %.0f%% of free area" $density_limit] [expr {$packed <= $density_limit}]
}

# ------------------------------------------------------------------ pins

set north_pattern {^(hub_.*|s_axi_.*|clk|aclk|rst_n|aresetn|test_mode|scan_.*)$}
set counts [dict create north 0 north_ok 0 west 0 west_ok 0 east 0 east_ok 0]
set strays {}
set unassigned {}
set low_ring {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain_name $bterm]
  if {[regexp $north_pattern $name]} {
    set side north
  } elseif {[string match "ring_in_*" $name]} {
    set side west
  } elseif {[string match "ring_out_*" $name]} {
    set side east
  } else {
    lappend unassigned $name
    continue
  }
  dict incr counts $side
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend strays "$name (unplaced)"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  switch $side {
    north {set on_side [expr {[$box yMax] == [$die yMax]}]}
    west  {set on_side [expr {[$box xMin] == [$die xMin]}]}
    east  {set on_side [expr {[$box xMax] == [$die xMax]}]}
  }
  if {$on_side} {
    dict incr counts ${side}_ok
  } else {
    lappend strays "$name (not on $side edge)"
  }
  if {$side ne "north" && [$box yMin] <= [$fence yMax]} {
    lappend low_ring $name
  }
}
foreach side {north west east} {
  report_target "ports on the $side edge" "[dict get $counts ${side}_ok] of [dict get $counts $side]" \
    "all, at least one" \
    [expr {[dict get $counts $side] > 0 && [dict get $counts ${side}_ok] == [dict get $counts $side]}]
}
report_target "ring ports at or below the fence" [llength $low_ring] 0 [expr {[llength $low_ring] == 0}]
report_target "ports with no assigned side" [llength $unassigned] 0 [expr {[llength $unassigned] == 0}]
if {[llength $strays] > 0} {
  report_note "misplaced: [lrange $strays 0 4]"
}
if {[llength $low_ring] > 0} {
  report_note "ring ports below the strip: [lrange $low_ring 0 4]"
}

# ------------------------------------------------------------------ macros

# The side of a macro that holds its signal pins, from the pin shapes as
# placed, so the check does not depend on the macro's own orientation.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [signal_pins $inst input] {
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dy) >= abs($dx)} {
    return [expr {$dy > 0 ? "north" : "south"}]
  }
  return [expr {$dx > 0 ? "east" : "west"}]
}

proc overlaps {box other} {
  return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}

proc contains {outer inner} {
  return [expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] &&
                [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}]
}

set trace {}
set banks {}
foreach inst [$block getInsts] {
  switch [master_name $inst] {
    RM_IHPSG13_2P_512x32_c2_bm_bist {lappend trace $inst}
    RM_IHPSG13_1P_256x16_c2_bm_bist {lappend banks $inst}
  }
}
report_target "trace buffers" [llength $trace] 6 [expr {[llength $trace] == 6}]
report_target "coefficient banks" [llength $banks] $lanes [expr {[llength $banks] == $lanes}]

# Rows by height, north row first.
set rows [dict create]
foreach inst $trace {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_keys [lsort -integer -decreasing [dict keys $rows]]
set row_sizes [lmap key $row_keys {llength [dict get $rows $key]}]
report_target "trace rows x buffers" [join $row_sizes " + "] "3 + 3" [expr {$row_sizes eq {3 3}}]

if {$row_sizes eq {3 3}} {
  set row_1 [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows [lindex $row_keys 0]]]
  set row_2 [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows [lindex $row_keys 1]]]

  set row_1_sides [lmap inst $row_1 {pin_side $inst}]
  set row_2_sides [lmap inst $row_2 {pin_side $inst}]
  report_target "trace row 1 pin side" [lsort -unique $row_1_sides] north \
    [expr {[lsort -unique $row_1_sides] eq "north"}]
  report_target "trace row 2 pin side" [lsort -unique $row_2_sides] south \
    [expr {[lsort -unique $row_2_sides] eq "south"}]

  set flush_misses 0
  set offsets {}
  foreach row [list $row_1 $row_2] {
    set west_offset [um [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]]
    set east_offset [um [expr {[$core xMax] - [[[lindex $row end] getBBox] xMax]}]]
    lappend offsets [format "%.2f/%.2f" $west_offset $east_offset]
    if {abs($west_offset) > $flush_tolerance || abs($east_offset) > $flush_tolerance} {
      incr flush_misses
    }
  }
  report_target "outer trace buffers to core edge" [join $offsets " "] \
    [format "0 +-%.2f um" $flush_tolerance] [expr {$flush_misses == 0}]

  set gap_low  [tcl::mathfunc::max {*}[lmap inst $row_2 {[$inst getBBox] yMax}]]
  set gap_high [tcl::mathfunc::min {*}[lmap inst $row_1 {[$inst getBBox] yMin}]]
  set gap [um [expr {$gap_high - $gap_low}]]
  report_target "trace row gap" [format "%.2f um" $gap] [format ">= %.2f um" $row_gap_least] \
    [expr {$gap >= $row_gap_least - 1e-6}]

  # The gap under each column pair must be covered by hard blockages. The
  # blockages are cut on their own edges, so each piece is either wholly
  # covered or wholly open.
  set uncovered 0.0
  set gap_total 0.0
  foreach upper $row_1 lower $row_2 {
    set lx [expr {max([[$upper getBBox] xMin], [[$lower getBBox] xMin])}]
    set ux [expr {min([[$upper getBBox] xMax], [[$lower getBBox] xMax])}]
    if {$ux <= $lx || $gap_high <= $gap_low} {
      continue
    }
    set hard {}
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      set box [$blockage getBBox]
      if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $gap_low && [$box yMin] < $gap_high} {
        lappend hard [list [expr {max([$box xMin], $lx)}] [expr {max([$box yMin], $gap_low)}] \
                           [expr {min([$box xMax], $ux)}] [expr {min([$box yMax], $gap_high)}]]
      }
    }
    set xs [lsort -integer -unique [concat $lx $ux [lmap b $hard {lindex $b 0}] [lmap b $hard {lindex $b 2}]]]
    set ys [lsort -integer -unique [concat $gap_low $gap_high [lmap b $hard {lindex $b 1}] [lmap b $hard {lindex $b 3}]]]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        set piece [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
        set gap_total [expr {$gap_total + $piece}]
        set covered 0
        foreach b $hard {
          if {[lindex $b 0] <= $x0 && [lindex $b 2] >= $x1 && [lindex $b 1] <= $y0 && [lindex $b 3] >= $y1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          set uncovered [expr {$uncovered + $piece}]
        }
      }
    }
  }
  report_target "row gap not under hard blockage" [format "%.2f of %.2f um2" $uncovered $gap_total] "0 um2" \
    [expr {$gap_total > 0 && $uncovered < 1e-6}]
}

set bank_sides [lsort -unique [lmap inst $banks {pin_side $inst}]]
report_target "bank pin side" $bank_sides north [expr {$bank_sides eq "north"}]
set bank_offsets [lsort -unique -real [lmap inst $banks {um [expr {[[$inst getBBox] yMin] - [$core yMin]}]}]]
report_target "banks to south core edge" [join $bank_offsets " "] [format "0 +-%.2f um" $flush_tolerance] \
  [expr {[llength $bank_offsets] > 0 && [tcl::mathfunc::max {*}[lmap v $bank_offsets {expr {abs($v)}}]] <= $flush_tolerance}]

set misplaced_macros {}
foreach inst [concat $trace $banks] {
  set box [$inst getBBox]
  if {[is_solver_name [plain_name $inst]]} {
    if {![contains $fence $box]} {
      lappend misplaced_macros [plain_name $inst]
    }
  } elseif {[overlaps $fence $box]} {
    lappend misplaced_macros [plain_name $inst]
  }
}
report_target "macros on the wrong side of fence" [llength $misplaced_macros] 0 \
  [expr {[llength $misplaced_macros] == 0}]
if {[llength $misplaced_macros] > 0} {
  report_note "wrong side: $misplaced_macros"
}

# Legal macros: fixed, inside the core, on the manufacturing grid, apart
set grid [expr {int(round(0.005 * [$block getDbUnitsPerMicron]))}]
set illegal_macros {}
set macros [concat $trace $banks]
foreach inst $macros {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  if {$status ni {FIRM LOCKED COVER} || ![contains $core $box] || !$on_grid} {
    lappend illegal_macros "[plain_name $inst] ($status)"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    if {[overlaps [[lindex $macros $first] getBBox] [[lindex $macros $second] getBBox]]} {
      lappend illegal_macros "[plain_name [lindex $macros $first]] overlaps [plain_name [lindex $macros $second]]"
    }
  }
}
report_target "illegal macros" [llength $illegal_macros] 0 [expr {[llength $illegal_macros] == 0}]
if {[llength $illegal_macros] > 0} {
  report_note "illegal: [lrange $illegal_macros 0 4]"
}

# ------------------------------------------------------------------ layers

set max_layer none
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> max_layer
report_target "flow MAX_ROUTING_LAYER" $max_layer TopMetal1 [expr {$max_layer eq "TopMetal1"}]

set tech [[ord::get_db] getTech]
set top_vias {}
foreach via [concat [$tech getVias] [$block getVias]] {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
      lappend top_vias [$via getName]
      break
    }
  }
}
set top_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_pins
      }
    }
  }
}

# Wires are read from the routing statements of the DEF itself.
set top_wires 0
set section ""
set fd [open $def_file]
while {[gets $fd line] >= 0} {
  if {[regexp {^\s*(NETS|SPECIALNETS)\s} $line -> name]} {
    set section $name
    continue
  }
  if {[regexp {^\s*END\s+(NETS|SPECIALNETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    continue
  }
  foreach word [regexp -all -inline {\S+} $line] {
    if {$word eq "TopMetal2" || $word in $top_vias} {
      incr top_wires
    }
  }
}
close $fd
report_target "TopMetal2 wires and vias" $top_wires 0 [expr {$top_wires == 0}]
report_target "TopMetal2 pin shapes" $top_pins 0 [expr {$top_pins == 0}]

# ------------------------------------------------------------------ scan chains

if {$stage eq "floorplan"} {
  puts [format "%-34s %-28s %-26s %s" "scan chains" "not stitched yet" "checked when placed" "NOT CHECKED"]
} else {
  set scan_flops {}
  set plain_flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend scan_flops $inst
    } elseif {[is_flop $inst] && ![[$inst getMaster] isBlock] && ![is_clock_gate_cell $inst] &&
              ![is_spare_name [plain_name $inst]]} {
      incr plain_flops
    }
  }
  set ports [scan_port_count $block]
  report_target "scan chains (scan_in ports)" $ports $chain_count [expr {$ports == $chain_count}]

  set chained {}
  set broken {}
  set lengths {}
  set mixed_domain {}
  set mixed_clock {}
  set bad_end {}
  for {set index 0} {$index < $ports} {incr index} {
    set chain [trace_chain $block $index]
    set flops [dict get $chain flops]
    lappend lengths [llength $flops]
    if {[dict get $chain error] ne ""} {
      lappend broken "$index: [dict get $chain error]"
      continue
    }
    set domains [lsort -unique [lmap inst $flops {expr {[is_solver_name [plain_name $inst]] ? "solver" : "aon"}}]]
    set clocks [lsort -unique [lmap inst $flops {source_port [$inst findITerm CLK]}]]
    if {[llength $domains] > 1} {
      lappend mixed_domain $index
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk aclk}} {
      lappend mixed_clock "$index ($clocks)"
    }
    if {[llength $flops] > 0 && [regexp {^u_rst_[^.]*\.stage_first} [plain_name [lindex $flops end]]]} {
      lappend bad_end $index
    }
    foreach inst $flops {
      dict set chained $inst $index
    }
    report_note [format "chain %2d: %4d flops, %s, %s, parity %d" $index [llength $flops] \
      [join $domains /] [join $clocks /] [dict get $chain parity]]
  }
  report_target "chains traced scan_in to scan_out" "[expr {$ports - [llength $broken]}] of $ports" all \
    [expr {[llength $broken] == 0 && $ports > 0}]
  foreach line $broken {
    report_note "broken chain $line"
  }
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  report_target "longest chain" "$longest flops" "<= $chain_longest" [expr {$longest <= $chain_longest}]
  report_target "chains mixing solver and aon" [llength $mixed_domain] 0 [expr {[llength $mixed_domain] == 0}]
  report_target "chains mixing or lacking clocks" [llength $mixed_clock] 0 [expr {[llength $mixed_clock] == 0}]
  if {[llength $mixed_clock] > 0} {
    report_note "clock misses: [lrange $mixed_clock 0 4]"
  }

  set synchronizers 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_rst_[^.]*\.stage_first} [plain_name $inst]]} {
      incr synchronizers
    }
  }
  report_target "synchronizer first stages found" $synchronizers ">= 1" [expr {$synchronizers > 0}]
  report_target "chains ending on a first stage" [llength $bad_end] 0 [expr {[llength $bad_end] == 0}]

  set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
  report_target "scan flops in no chain" $unchained 0 [expr {$unchained == 0}]
  report_target "flops left without scan" $plain_flops 0 [expr {$plain_flops == 0}]

  set loose_enable 0
  foreach inst $scan_flops {
    if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
      incr loose_enable
    }
  }
  report_target "scan flops not enabled by scan_en" $loose_enable 0 [expr {$loose_enable == 0}]
}

}
