# ------------------------------------------------------------------------------
# reset_tree.tcl : early reset synchronizers and the solver's output branch
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_reset_tree.odb 6_0_reset_tree.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] fence_legalize.tcl]
source [file join [file dirname [info script]] route_violations.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_margin 0.08
set ::branch_fanout 8

# How far ahead of its own leaf the core reset's second stage is clocked
set sync_lead {u_rst_core 0.6}

# ------------------------------------------------------------------ queries

# The output pin of a cell, or the driving pin of a net.
proc output_of {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ends_path {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc flop_named {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$prefix*" [$inst getName]] && [[$inst getMaster] findMTerm Q] ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 1040 "no flop $prefix"
}

# Set and clear pins behind a reset net, through buffers.
proc reset_sinks {root} {
  set sinks {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[ends_path $inst] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# A solver register's output leaves the domain when logic behind it
# reaches an isolation clamp.
proc reaches_clamp {net} {
  set name [$net getName]
  if {[info exists ::to_clamp($name)]} {
    return $::to_clamp($name)
  }
  set ::to_clamp($name) 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match "u_iso.*" [$inst getName]]} {
      set ::to_clamp($name) 1
      return 1
    }
    if {[ends_path $inst]} {
      continue
    }
    set output [output_of $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_clamp [$output getNet]]} {
      set ::to_clamp($name) 1
      return 1
    }
  }
  return 0
}

# The clock nets from a clock pin up to the port, each with the arrival
# at its driver's output and its inversions on the way.
proc clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [output_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend chain [list $net [get_property [pin_of $driver] arrival_max_rise] $inverted]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $chain
}

# A placed buffer whose output drives a net of its own, and whose input,
# when one is given, is joined to that net.
proc new_buffer {master name net_name location type {input NULL}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType $type
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  if {$input ne "NULL"} {
    lift_hold $input
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $net
  return $inst
}

# Pins leave their nets, which are routed again, for the given net.
proc move_loads {pins net} {
  foreach iterm $pins {
    set old [$iterm getNet]
    lift_hold $old
    if {$old ne "NULL"} {
      dict set ::touched [$old getName] 1
    }
    $iterm disconnect
    $iterm connect $net
  }
}

# A tap buffer on a clock net, at the given place, feeds the given clock
# pins, so that the tree's net takes one buffer input and no new wire.
proc tap_clock {net pins name location} {
  set tap [new_buffer sg13g2_buf_4 $name ${name}_net $location CLOCK $net]
  set tap_net [[$tap findITerm X] getNet]
  move_loads $pins $tap_net
  dict set ::touched [$net getName] 1
  return $tap_net
}

proc lift_hold {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held_nets [$net getName]
  }
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc cluster {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [cluster [lrange $sorted $half end] $limit]]
}

# One buffer at the centre of each group, level by level, until one drives
# the branch. Items are {x y iterm}.
proc build_levels {items prefix} {
  set level 0
  while {1} {
    set groups [cluster $items $::branch_fanout]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set next {}
    set index 0
    foreach group $groups {
      set x 0
      set y 0
      foreach item $group {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set inst [new_buffer [$master getName] ${prefix}_${level}_$index ${prefix}_net_${level}_$index \
        [list [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]] SIGNAL]
      move_loads [lmap item $group {lindex $item 2}] [[$inst findITerm X] getNet]
      lappend next [list $x $y [$inst findITerm A]]
      incr index
    }
    incr level
    if {[llength $groups] == 1} {
      return [lindex $next 0 2]
    }
    set items $next
  }
}

# ------------------------------------------------------------------ parasitics
# Release 1.4.1's change routed on Metal2 and Metal3 and the database keeps
# those layers, so the flow's layers are set again first.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
write_spef $::env(RESULTS_DIR)/6_0_reset_tree.spef
read_spef $::env(RESULTS_DIR)/6_0_reset_tree.spef

puts "before the reset change, extracted parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
set ::touched [dict create]
set ::held_nets {}
set clocked_early {}

# ------------------------------------------------------------------ solver synchronizer
# The solver reset's registers that feed a clamp lie south of the trace
# rows, 1 mm from the synchronizer in the north band. The synchronizer's
# flops and multiplexer, with the buffers between them, move to the south
# always-on band beside u_clk_sw, and take their clock through a tap on
# u_clk_sw's own clock net, about 1.7 ns ahead of the solver's registers,
# so that the reset's tree is spent ahead of their clock edge. Removal at
# the set and clear pins keeps the reset from arriving before that edge.

set gate [$block findInst u_clk_sw.u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 1041 "no u_clk_sw.u_icg"
}
set first [flop_named u_rst_solver.stage_first]
set second [flop_named u_rst_solver.stage_second]
set bypass [$block findInst u_rst_solver.u_bypass]
set moved [list $first $second $bypass]
set net [[$bypass findITerm A0] getNet]
while {$net ne "NULL"} {
  set driver [output_of $net]
  if {$driver eq "NULL" || [$driver getInst] eq $second || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
    break
  }
  lappend moved [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}
lassign [$gate getLocation] gate_x gate_y
set x [expr {$gate_x + round(15 * $dbu)}]
foreach inst $moved {
  $inst setLocation $x $gate_y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set ::touched [[$iterm getNet] getName] 1
    }
  }
}
set gate_clock [[$gate findITerm CLK] getNet]
set solver_lead [expr {[get_property [pin_of [$second findITerm CLK]] arrival_max_rise]
                        - [get_property [pin_of [output_of $gate_clock]] arrival_max_rise]}]
foreach flop [list $first $second] {
  lappend clocked_early $flop $solver_lead
}
tap_clock $gate_clock [list [$first findITerm CLK] [$second findITerm CLK]] reset_sync_tap_solver \
  [list [expr {$gate_x - round(10 * $dbu)}] $gate_y]
utl::info FLW 1042 [format "u_rst_solver: %d cells moved beside %s, clocked from %s (%.3f ns, its leaf %.3f ns)" \
  [llength $moved] [$gate getName] [$gate_clock getName] [get_property [pin_of [output_of $gate_clock]] arrival_max_rise] \
  [get_property [pin_of [$second findITerm CLK]] arrival_max_rise]]

# The solver reset's tree entered the fence from the north band, so the
# tree's buffers inside the fence whose input comes from outside it are
# fed straight from the moved multiplexer, and the tree's buffers left
# outside it lose their loads and go.
set fence [solver_box]
set entries {}
set pending [list [[$bypass findITerm X] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
      continue
    }
    if {[inside_box $inst $fence]} {
      lappend entries $iterm
    } else {
      lappend pending [[output_of $inst] getNet]
    }
  }
}
if {[llength $entries] > 0} {
  set feed [new_buffer sg13g2_buf_16 reset_solver_feed reset_solver_feed_net \
    [list [expr {$x + round(5 * $dbu)}] $gate_y] SIGNAL [[$bypass findITerm X] getNet]]
  move_loads $entries [[$feed findITerm X] getNet]
}
utl::info FLW 1051 "u_rst_solver: [llength $entries] buffers inside the fence fed from the moved multiplexer"

# ------------------------------------------------------------------ early core synchronizer
# The core reset's designed tree reaches the hub's output registers 2.2 ns
# after its synchronizer's clock edge. Its second stage takes its clock
# through a tap on the clock tree's net that leads its leaf by the given
# time. The register port reset keeps its synchronizer, since a tap on the
# aclk trunk, rerouted, delayed the whole aclk tree by 0.17 ns and took the
# path from iso_en to the hub under zero at 130 MHz.

foreach {sync lead} $sync_lead {
  set flop [flop_named $sync.stage_second]
  set clock [$flop findITerm CLK]
  set chain [clock_chain $clock]
  set leaf_arrival [lindex $chain 0 1]
  set chosen ""
  foreach link [lrange $chain 1 end] {
    lassign $link net arrival inverted
    if {!$inverted && $arrival <= $leaf_arrival - $lead && [llength [loads_of $net]] < 7} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 1043 "$sync: no clock net leads its leaf by $lead ns"
  }
  set old [$clock getNet]
  lappend clocked_early $flop [expr {$leaf_arrival - [get_property [pin_of [output_of $chosen]] arrival_max_rise]}]
  tap_clock $chosen [list $clock] reset_sync_tap_$sync [[[output_of $chosen] getInst] getLocation]
  utl::info FLW 1044 [format "%s: second stage from %s (%.3f ns) to %s (%.3f ns)" $sync \
    [$old getName] $leaf_arrival [$chosen getName] [get_property [pin_of [output_of $chosen]] arrival_max_rise]]
}

# ------------------------------------------------------------------ solver branch
# The solver registers that feed a clamp get a branch of their own from
# the moved multiplexer, because the solver reset's repaired tree reaches
# them up to 4.8 ns after the synchronizer.

set root_net [[$bypass findITerm X] getNet]
array unset ::to_clamp
set items {}
foreach iterm [reset_sinks $root_net] {
  set inst [$iterm getInst]
  set output [$inst findITerm Q]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_clamp [$output getNet]]} {
    dict set ::touched [[$iterm getNet] getName] 1
    lappend items [concat [location_of $iterm] [list $iterm]]
  }
}
# Pins within 300 um of the multiplexer, the sequencer's among them, hang
# on one buffer beside it, and the rest on a tree over the lanes.
lassign [$bypass getLocation] bypass_x bypass_y
set near {}
set far {}
foreach item [lsort -integer -index 3 [lmap item $items {
    lappend item [expr {abs([lindex $item 0] - $bypass_x) + abs([lindex $item 1] - $bypass_y)}]}]] {
  if {[lindex $item 3] < 300 * $dbu && [llength $near] < $::branch_fanout} {
    lappend near [lrange $item 0 2]
  } else {
    lappend far [lrange $item 0 2]
  }
}
utl::info FLW 1045 "u_rst_solver: [llength $items] set and clear pins of registers that feed a clamp, [llength $near] of them near"
lift_hold $root_net
if {[llength $near] > 0} {
  set inst [new_buffer sg13g2_buf_8 reset_branch_solver_near reset_branch_solver_near_net \
    [list [expr {$bypass_x - round(8 * $dbu)}] $bypass_y] SIGNAL $root_net]
  move_loads [lmap item $near {lindex $item 2}] [[$inst findITerm X] getNet]
}
if {[llength $far] > 0} {
  set head [build_levels $far reset_branch_solver]
  $head connect $root_net
}

# ------------------------------------------------------------------ cells without loads

set dead_nets {}
for {set pass 1} {$pass <= 20} {incr pass} {
  set dead 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
        || ([$inst isDoNotTouch] && ![string match dist_rst_* [$inst getName]])} {
      continue
    }
    set output [output_of $inst]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL"} {
      lappend dead_nets [$input getName]
      lift_hold $input
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
    incr dead
  }
  if {$dead == 0} {
    break
  }
  utl::info FLW 1046 "pass $pass: $dead buffers without loads removed"
}

# Repeaters on the moved and branched nets are the stronger buffers, since
# chains of the smallest ones put 1.5 ns on the solver's branch.
set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
set_dont_use $weak_buffers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 30 -verbose
unset_dont_use $weak_buffers

# The early flops launch their scan outputs ahead of the next flop of the
# chain, so each scan input behind them, through buffers, gets a delay cell
# for each 0.8 ns of their lead.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
        lappend pending [[output_of $inst] getNet]
      }
    }
  }
  return $found
}

set delayed 0
foreach {flop lead} $clocked_early {
  foreach iterm [scan_loads [[$flop findITerm Q] getNet]] {
    set inst_name [[$iterm getInst] getName]
    for {set cell 0} {$cell < int(ceil($lead / 0.8))} {incr cell} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "$inst_name/SCD"] \
        -buffer_name reset_scan_delay -net_name reset_scan_delay
      incr delayed
    }
  }
}
utl::info FLW 1050 "$delayed delay cells at scan inputs behind the early flops"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.3 -verbose

foreach name [lsort -unique $::held_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# ------------------------------------------------------------------ legalization
# Only the new, moved and resized cells may move.

set changed $moved
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 1047 "[llength $changed] cells added, moved or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------ routing

foreach name $dead_nets {
  dict set ::touched $name 1
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 1048 "$rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_reset_tree.rpt

set drc_report $::env(REPORTS_DIR)/reset_tree_route_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
for {set retry 1} {$retry <= 2 && [route_violations $drc_report] > 0} {incr retry} {
  detailed_route {*}$route_args
}
if {[route_violations $drc_report] > 0} {
  utl::error FLW 1049 "the reset change ends with [route_violations $drc_report] routing violations"
}
check_antennas

# ------------------------------------------------------------------ fill and supplies

filler_placement $::env(FILL_CELLS)
check_placement
fence_new_cells
connect_supplies

extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
write_spef $::env(RESULTS_DIR)/6_1_reset_tree.spef
read_spef $::env(RESULTS_DIR)/6_1_reset_tree.spef
puts "after the reset change, extracted parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
