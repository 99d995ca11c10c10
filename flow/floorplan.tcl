# ------------------------------------------------------------------------------
# floorplan.tcl : bands, macros, solver fence and keep-outs
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]

set row_height 3.78
set north_band 130.0
set south_band 60.0
set halo       10.0

proc row_below {y} {
  upvar core_ly core_ly row_height row_height
  return [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
}

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      lappend found $index $inst
    }
  }
  return $found
}

# The x is snapped down to the 0.48 um track grid, unless the macro is to
# be flush with the east core edge. The trace buffer is no whole number of
# sites wide, so the east column's pins then lie off the track grid, which
# the router reaches by off-track access.
proc place_fixed {inst x y orientation {snap 1}} {
  if {$snap} {
    set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  } else {
    set x [expr {round($x / 0.005) * 0.005}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------ trace rows
# Row 1 is mirrored so that its pins, which the macro has on its bottom
# edge, face the north band. Row 2 keeps them facing the south band. One
# empty row between them keeps the macros' Metal2 and NWell apart.

set trace_master RM_IHPSG13_2P_512x32_c2_bm_bist
set trace [macros_of $trace_master {^u_trace\.g_buffer\\?\[(\d+)\\?\]\.u_buffer\.u_mem$}]
if {[llength $trace] != 12} {
  utl::error FLW 910 "expected six trace buffers, found [expr {[llength $trace] / 2}]"
}
set trace_master_db [[ord::get_db] findMaster $trace_master]
set trace_width  [expr {double([$trace_master_db getWidth]) / $dbu}]
set trace_height [expr {double([$trace_master_db getHeight]) / $dbu}]

set row1_y [row_below [expr {$core_uy - $north_band - $trace_height}]]
set row2_y [row_below [expr {$row1_y - $row_height - $trace_height}]]
set channel [expr {($core_width - 3 * $trace_width) / 2}]

foreach {index inst} $trace {
  set column [expr {$index % 3}]
  set x [expr {$core_lx + $column * ($trace_width + $channel)}]
  set snap [expr {$column != 2}]
  if {$column == 2} {
    set x [expr {$core_ux - $trace_width}]
  }
  if {$index < 3} {
    place_fixed $inst $x $row1_y MX $snap
  } else {
    place_fixed $inst $x $row2_y R0 $snap
  }
}

# ------------------------------------------------------------------ solver fence
# The fence ends on an even row boundary, where the rail is VSS, so the
# two supplies never share a Metal1 rail and VSS joins across the edge.

set fence_uy [row_below [expr {$row2_y - $south_band}]]
if {int(round(($fence_uy - $core_ly) / $row_height)) % 2} {
  set fence_uy [expr {$fence_uy - $row_height}]
}

set region [odb::dbRegion_create $block solver]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($fence_uy * $dbu)}]
set group [odb::dbGroup_create $region solver]

set fenced 0
foreach inst [$block getInsts] {
  if {[string match "u_solver.*" [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
if {$fenced == 0} {
  utl::error FLW 911 "no instance under u_solver"
}

# ------------------------------------------------------------------ clamp rows
# Every cell of u_iso goes into an exclusive region of two always-on rows
# directly above the fence, so each clamp sits next to the solver output
# it reads and no other cell takes those rows.

set clamp_rows 2
set clamp_region [odb::dbRegion_create $block clamps]
$clamp_region setRegionType EXCLUSIVE
odb::dbBox_create $clamp_region [expr {round($core_lx * $dbu)}] [expr {round($fence_uy * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round(($fence_uy + $clamp_rows * $row_height) * $dbu)}]
set clamp_group [odb::dbGroup_create $clamp_region clamps]

set clamps 0
foreach inst [$block getInsts] {
  if {[string match "u_iso.*" [$inst getName]]} {
    $clamp_group addInst $inst
    incr clamps
  }
}
if {$clamps == 0} {
  utl::error FLW 913 "no instance under u_iso"
}

# ------------------------------------------------------------------ banks
# Lane l's bank sits at the south edge under the middle of lane l's
# column, mirrored so that its pins face the lane above it.

set bank_master RM_IHPSG13_1P_256x16_c2_bm_bist
set banks [macros_of $bank_master {^u_solver\.g_lane\\?\[(\d+)\\?\]\.u_lane\.u_bank\.u_mem$}]
set lanes [expr {[llength $banks] / 2}]
if {$lanes < 4 || $lanes > 8} {
  utl::error FLW 912 "expected four to eight banks, found $lanes"
}
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$bank_master_db getWidth]) / $dbu}]
set lane_width [expr {$core_width / $lanes}]

foreach {lane inst} $banks {
  set x [expr {$core_lx + ($lane + 0.5) * $lane_width - $bank_width / 2}]
  place_fixed $inst $x $core_ly MX
}

# ------------------------------------------------------------------ keep-outs
# Each macro and its halo is a hard placement blockage. Between the trace
# rows this also covers the empty row.

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}]
  set ly [expr {max([$box yMin] - round($halo * $dbu), [$core yMin])}]
  set ux [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}]
  set uy [expr {min([$box yMax] + round($halo * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $lx $ly $ux $uy $inst
}

# ------------------------------------------------------------------ summary

puts [format "floorplan: core %.2f x %.2f um, north band %.2f um, trace rows at %.2f and %.2f um, gap %.2f um" \
  $core_width [expr {$core_uy - $core_ly}] [expr {$core_uy - $row1_y - $trace_height}] \
  $row1_y $row2_y [expr {$row1_y - $row2_y - $trace_height}]]
puts [format "floorplan: channels %.2f um, south band %.2f um, solver fence %.2f um high, %d instances fenced, %d lanes" \
  $channel [expr {$row2_y - $fence_uy}] [expr {$fence_uy - $core_ly}] $fenced $lanes]
puts [format "floorplan: %d clamp cells in %d rows above the fence" $clamps $clamp_rows]
