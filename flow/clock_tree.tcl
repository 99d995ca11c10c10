# ------------------------------------------------------------------------------
# clock_tree.tcl : clock trunks and the solver clock gate
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] fence_legalize.tcl]

# The flow sources this file inside a procedure, so the names that the
# procedures below share are global.
set ::block [ord::get_db_block]
set block $::block
set ::dbu  [$block getDbUnitsPerMicron]
set dbu    $::dbu

proc um {value} {
  return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 940 "clock port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

proc port_location {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Where a load's pin sits: a macro's clock pin lies on one edge of the
# macro, so the pin's own box counts, not the macro's.
proc load_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [centre_of [$iterm getInst]]
}

# A buffer of the given cell at a planned point, snapped to the rows,
# driving the given load pins. Where its net runs along the trunk, the net
# is kept on the trunk layers.
proc trunk_buffer {name cell location loads {layers ""} {held 0}} {
  lassign $location x y
  set row   [lindex [$::block getRows] 0]
  set site  [[$row getSite] getWidth]
  set pitch [[$row getSite] getHeight]
  set origin_y [[$::block getCoreArea] yMin]
  set x [expr {round($x * $::dbu / $site) * $site}]
  set y [expr {$origin_y + round(($y * $::dbu - $origin_y) / $pitch) * $pitch}]
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name $name]
  set odb [$::block findInst [get_full_name $inst]]
  $odb setLocation $x $y
  if {$layers ne ""} {
    set_net_routing -layers $layers [get_nets [[[$odb findITerm X] getNet] getName]]
  }
  if {$held} {
    lappend ::trunk_held $odb
  }
  lappend ::trunk_cells $odb
  return $odb
}

# The tree builder and the repairs move, resize and rebuffer cells that
# were put in by hand, so each trunk cell is held once the trunk stands.
# The legalizer may still shift it to the nearest free site, which is at
# most a few microns from its planned point. The nets of the north root,
# the feet and the taps stay free, so that the builder can grow its trees
# from them and delay the shallower branches. The other trunk nets and
# those of a plain chain are held.
proc hold_trunk {} {
  foreach odb $::trunk_cells {
    set_dont_touch [get_cells [plain_name $odb]]
  }
  foreach odb $::trunk_held {
    set_dont_touch [get_nets [[[$odb findITerm X] getNet] getName]]
  }
}

# ------------------------------------------------------------------ floorplan features
# The channels are the gaps between the trace buffers of a row, and the
# trunks run down their middles. The always-on macros are the trace
# buffers, and the solver fence lies south of them.

set fence [solver_box]
set fence_top [um [$fence yMax]]
set clamp_region [$block findRegion clamps]
set gate_row [expr {$clamp_region eq "NULL" ? $fence_top : [um [[lindex [$clamp_region getBoundaries] 0] yMax]]}]

set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [inside_box $inst $fence]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[dict size $rows] != 2} {
  utl::error FLW 941 "expected two rows of always-on macros, found [dict size $rows]"
}
set strip_top    0
set strip_bottom 1e9
set channels {}
dict for {bottom macros} $rows {
  set strip_bottom [expr {min($strip_bottom, [um $bottom])}]
  set macros [lsort -real -index 0 $macros]
  set row_channels {}
  for {set index 1} {$index < [llength $macros]} {incr index} {
    set left  [lindex $macros [expr {$index - 1}] 1]
    set right [lindex $macros $index 0]
    lappend row_channels [expr {($left + $right) / 2}]
    set strip_top [expr {max($strip_top, [lindex $macros $index 2])}]
  }
  set channels $row_channels
}
if {[llength $channels] != 2} {
  utl::error FLW 942 "expected two channels between the trace buffers, found [llength $channels]"
}
lassign $channels west_x east_x

# Heads sit in the north band just above the trace rows, feet in the
# south band midway between the lower trace row and the clamp rows.
set head_y [expr {$strip_top + 8.0}]
set foot_y [expr {($strip_bottom + $gate_row) / 2}]
utl::info FLW 943 [format "channels at x = %.1f and %.1f um, trunk heads at y = %.1f um, feet at y = %.1f um" \
  $west_x $east_x $head_y $foot_y]

# ------------------------------------------------------------------ trunk cells and layers
# The clk trunk, which sets the solver's depth, uses the strongest buffer.
# The north-band taps and the aclk trunk run with the solver off, and on
# sg13g2_buf_16 they took the always-on power with the solver off over
# its goal (layout tn2: 4.685 mW at 130 MHz against 4.5), so they use
# sg13g2_buf_8. Metal5 carries the trunks across the strip and TopMetal1
# down the channels, both several times less resistive than the lower
# layers, and the estimates price them there.

set trunk_cell     sg13g2_buf_16
set tap_cell       sg13g2_buf_8
set ::trunk_cells  {}
set ::trunk_held   {}
set trunk_layers   Metal5-TopMetal1
set aclk_stage_spacing 304.0

# ------------------------------------------------------------------ solver clock gate
# The gate whose clock comes straight from the clk port and whose output
# reaches the solver group is the solver's supply gate. It goes to the
# fence, just north of the clamp rows, at the mean x of the registers it
# clocks, so that the solver branch spreads evenly from it.

set clk_net [port_net clk]
set solver_gate NULL
foreach iterm [clock_loads $clk_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set inside 0
  set output [[$inst findITerm GCLK] getNet]
  foreach load [clock_loads $output] {
    incr inside [in_solver_group [$load getInst]]
  }
  if {$inside > [llength [clock_loads $output]] / 2} {
    set solver_gate $inst
  }
}
if {$solver_gate eq "NULL"} {
  utl::error FLW 944 "no clock gate of the clk port feeds the solver region"
}

set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [string map {\\ {}} [get_full_name [$pin instance]]]]
  if {$inst ne "NULL" && [in_solver_group $inst]} {
    set sum [expr {$sum + [lindex [centre_of $inst] 0]}]
    incr count
  }
}
set solver_x [expr {$sum / $count}]
$solver_gate setLocation [expr {round($solver_x * $dbu)}] [expr {round($gate_row * $dbu)}]
$solver_gate setPlacementStatus PLACED
set ::solver_gate $solver_gate
utl::info FLW 945 [format "%s placed at the fence, x = %.1f um, the mean of %d solver registers" \
  [plain_name $solver_gate] $solver_x $count]

# ------------------------------------------------------------------ clk trunk
# Two root buffers stand under the pin, one for the west head and one
# for the east head and the taps of the north band. Each head drives its
# foot down the channel. The west or east foot, whichever is nearer,
# drives the solver clock gate; each foot also takes the clk loads of its
# half of the channels and the south band.

lassign [port_location clk] pin_x pin_y
set west_loads {}
set east_loads {}
set north_loads {}
foreach iterm [clock_loads $clk_net] {
  lassign [load_location $iterm] x y
  if {[$iterm getInst] ne $solver_gate && $y >= $strip_top} {
    lappend north_loads [list [pin_name $iterm] $x $y]
    continue
  }
  set nearer [expr {abs($x - $west_x) <= abs($x - $east_x) ? "west" : "east"}]
  lappend ${nearer}_loads [pin_name $iterm]
}

set west_foot [trunk_buffer clk_trunk_west_foot $trunk_cell [list $west_x $foot_y] $west_loads]
set east_foot [trunk_buffer clk_trunk_east_foot $trunk_cell [list $east_x $foot_y] $east_loads]
set west_head [trunk_buffer clk_trunk_west_head $trunk_cell [list $west_x $head_y] [pin_name [$west_foot findITerm A]] $trunk_layers 1]
set east_head [trunk_buffer clk_trunk_east_head $trunk_cell [list $east_x $head_y] [pin_name [$east_foot findITerm A]] $trunk_layers 1]

# ------------------------------------------------------------------ north band taps
# Left on the port, the north band's loads hung on a chain of eleven
# weak buffers at the pin and on leaves that wandered along the band
# (layout l4). The band is therefore cut into spans of the tap spacing,
# and each span's loads hang on a tap at their centre.

set tap_spacing 200.0
set west_edge [tcl::mathfunc::min {*}[lmap load $north_loads {lindex $load 1}]]
set spans {}
foreach load $north_loads {
  lassign $load pin x y
  dict lappend spans [expr {int(($x - $west_edge) / $tap_spacing)}] $load
}
set taps {}
dict for {span loads} $spans {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  set centre [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set tap [trunk_buffer clk_tap_$span $tap_cell $centre [lmap load $loads {lindex $load 0}]]
  lappend taps [pin_name [$tap findITerm A]]
  utl::info FLW 948 [format "clk tap %d at x = %.1f, y = %.1f um: %d loads" $span {*}$centre [llength $loads]]
}

# The solver's way, from the pin to the west head, is held, since a tree
# of the builder's on it added two stages to the deepest branch (layout
# l4). The east head and the taps stand on a second root beside it,
# whose net the builder delays to balance them against the solver.
set root [trunk_buffer clk_trunk_root $trunk_cell [list $pin_x [expr {$pin_y - 20.0}]] \
  [pin_name [$west_head findITerm A]] $trunk_layers 1]
set north [trunk_buffer clk_trunk_north $trunk_cell [list [expr {$pin_x + 20.0}] [expr {$pin_y - 20.0}]] \
  [list [pin_name [$east_head findITerm A]] {*}$taps]]
utl::info FLW 946 "clk trunk: two roots, two heads, two feet and [llength $taps] taps; [llength $west_loads] loads\
  on the west foot, [llength $east_loads] on the east foot, [llength $north_loads] on the taps"

# ------------------------------------------------------------------ aclk trunk
# aclk reaches its registers in the north band and the read ports of the
# trace buffers, both close to its pin, yet it is timed together with
# clk, whose solver branch is the deepest of the tile. Its trunk
# therefore takes the same channels and layers as the clk trunk, on the
# taps' cell: from the pin down the west channel, along the south band,
# up the east channel and back along the north band to the centre of its
# registers, with a buffer every planned spacing. Its wire delay then
# follows that of the clk trunk from estimate to routed wire.
# The builder grows the aclk tree from the last stage.

set aclk_net [port_net aclk]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach pin [all_registers -clock aclk -clock_pins] {
  set inst [$block findInst [string map {\\ {}} [get_full_name [$pin instance]]]]
  if {$inst ne "NULL"} {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
lassign [port_location aclk] aclk_x aclk_y
set route [list [list $aclk_x [expr {$aclk_y - 20.0}]] [list $west_x $head_y] [list $west_x $foot_y] \
  [list $east_x $foot_y] [list $east_x $head_y] [list [expr {$sum_x / $count}] $head_y]]

set length 0.0
set lengths {0.0}
for {set index 1} {$index < [llength $route]} {incr index} {
  lassign [lindex $route [expr {$index - 1}]] x0 y0
  lassign [lindex $route $index] x1 y1
  set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  lappend lengths $length
}
set stages [expr {max(1, round($length / $aclk_stage_spacing))}]

# Stage k stands k / stages of the way along the route; stage 0 is the
# root under the pin. The last stage is inserted first, so that each
# earlier one drives the next.
proc route_point {route lengths at} {
  for {set index 1} {$index < [llength $route]} {incr index} {
    if {$at <= [lindex $lengths $index] || $index == [llength $route] - 1} {
      break
    }
  }
  lassign [lindex $route [expr {$index - 1}]] x0 y0
  lassign [lindex $route $index] x1 y1
  set span [expr {[lindex $lengths $index] - [lindex $lengths [expr {$index - 1}]]}]
  set part [expr {$span > 0 ? ($at - [lindex $lengths [expr {$index - 1}]]) / $span : 0.0}]
  return [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
}

set loads [lmap iterm [clock_loads $aclk_net] {pin_name $iterm}]
for {set stage $stages} {$stage >= 0} {incr stage -1} {
  set point [route_point $route $lengths [expr {$length * $stage / $stages}]]
  set layers [expr {$stage == $stages ? "" : $trunk_layers}]
  set cell [trunk_buffer aclk_trunk_$stage $tap_cell $point $loads $layers [expr {$stage < $stages}]]
  set loads [list [pin_name [$cell findITerm A]]]
}
utl::info FLW 947 [format "aclk trunk: %d stages over %.0f um, %.0f um apart" [expr {$stages + 1}] $length \
  [expr {$length / $stages}]]

hold_trunk
