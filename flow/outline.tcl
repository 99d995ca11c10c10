# ------------------------------------------------------------------------------
# outline.tcl : die and core from the netlist's area
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ area
# Each flop counts at the area of the scan flop that replaces it right
# after the floorplan, so the starting utilization holds for the netlist
# that is placed.

set cell_area  0.0
set macro_area 0.0
set trace_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
    set master [[ord::get_db] findMaster sg13g2_s$flop]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
      set trace_width [expr {double([$master getWidth]) / $dbu}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$trace_width == 0.0} {
  utl::error FLW 901 "no trace buffer macro in the netlist"
}

# ------------------------------------------------------------------ core
# The core is 3:2 at the target utilization, but never narrower than
# three trace buffers and two 60 um channels.

set site_width 0.48
set row_height 3.78
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set width       [expr {sqrt(1.5 * $core_area)}]
set least_width [expr {3 * $trace_width + 2 * 60.0}]
if {$width < $least_width} {
  utl::warn FLW 902 [format "core widened from %.1f to %.1f um for the trace rows" $width $least_width]
  set width $least_width
}
set width  [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($width / 1.5 / $row_height) * $row_height}]

# The outline was frozen with the RTL of release 1.0 at the size derived
# above from its netlist. Later releases keep it, pins and supply taps
# included, so that a chip takes each as a drop-in replacement. Release
# 1.2's netlist is smaller, since its gates removed load multiplexers.
set frozen_width  2235.84
set frozen_height 1493.10
if {$width > $frozen_width || $height > $frozen_height} {
  utl::error FLW 903 [format "the netlist needs a core of %.2f x %.2f um, beyond the frozen %.2f x %.2f um" \
    $width $height $frozen_width $frozen_height]
}
set width  $frozen_width
set height $frozen_height

# ------------------------------------------------------------------ die

set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width  [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
