# ------------------------------------------------------------------------------
# pins.tcl : port sides and order
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_ux   [expr {double([$die xMax]) / $dbu}]
set die_uy   [expr {double([$die yMax]) / $dbu}]
set core_uy  [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {$die_ux / 2}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# ------------------------------------------------------------------ north edge
# Clocks and resets sit at the centre. The step input and the register
# port fill the west half from the centre outwards, the probe output and
# the test ports the east half, all at one pitch.

suppress_message PPL 70

set centre_ports [ports_matching {^(clk|aclk|rst_n|aresetn)$}]
set west_ports   [concat [ports_matching {^hub_in_}] [ports_matching {^s_axi_}]]
set east_ports   [concat [ports_matching {^hub_out_}] [ports_matching {^(test_mode|scan_en|scan_in|scan_out)}]]

set half  [expr {$centre_x - 20.0}]
set pitch [expr {$half / (max([llength $west_ports], [llength $east_ports]) + 3)}]

set position [expr {$centre_x - 1.5 * $pitch}]
foreach name $centre_ports {
  place_pin -pin_name $name -layer Metal2 -location [list $position $die_uy] -force_to_die_boundary
  set position [expr {$position + $pitch}]
}
set position [expr {$centre_x - 3 * $pitch}]
foreach name $west_ports {
  place_pin -pin_name $name -layer Metal2 -location [list $position $die_uy] -force_to_die_boundary
  set position [expr {$position - $pitch}]
}
set position [expr {$centre_x + 3 * $pitch}]
foreach name $east_ports {
  place_pin -pin_name $name -layer Metal2 -location [list $position $die_uy] -force_to_die_boundary
  set position [expr {$position + $pitch}]
}

# ------------------------------------------------------------------ ring
# Both ends of the ring sit beside the north band, inside the always-on
# strip.

set ring_top    [expr {$core_uy - 5.0}]
set ring_bottom [expr {$core_uy - 125.0}]
foreach {pattern x} [list {^ring_in_} 0.0 {^ring_out_} $die_ux] {
  set names [ports_matching $pattern]
  set step [expr {($ring_top - $ring_bottom) / max([llength $names] - 1, 1)}]
  set position $ring_top
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $position] -force_to_die_boundary
    set position [expr {$position - $step}]
  }
}

# ------------------------------------------------------------------ check

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 920 "ports without a place: [lrange $unplaced 0 9]"
}
puts "pins: [llength $west_ports] west of the centre, [llength $east_ports] east, [llength $centre_ports] at the centre"
