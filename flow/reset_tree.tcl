# ------------------------------------------------------------------------------
# reset_tree.tcl : reset branches to the registers that leave a domain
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

# Release 1.4.2's RTL takes the core reset at the next clk edge in the
# hub's output word and the memory test's command registers, and drops the
# reset of the hub's head word.
set synchronous_reset {
  {u_hub.hub_out_data\[*}
  u_mbist.bank_cmd_write$* {u_mbist.bank_cmd_addr\[*} u_mbist.bank_cmd_data$*
  u_mbist.cmd_write$* {u_mbist.cmd_addr\[*} u_mbist.cmd_data$* u_mbist.cmd_port$*
}
set without_reset {{u_hub.head_data\[*}}

# Core registers that drive a port and keep their reset, each on a buffer
# of its own beside the core reset's multiplexer
set core_direct {u_hub.hub_in_ready$* u_hub.hub_out_valid$*}

# Registers whose reset assertion reaches another domain's inputs later
# than their clock edge, with the crossing paths that are sped up: through
# the clamps for the register port's iso_en and the solver's clamp-feeding
# registers, into the ring node for tile_id and into the solver for the
# memory test's busy.
set crossing_paths {
  u_regs.iso_en$* {-through pins u_iso.*/X}
  u_regs.tile_id* {-to cells u_ring.*}
  u_mbist.busy$*  {-to cells u_solver.*}
}
set solver_paths {-through pins u_iso.*/X}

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

# The mean location of items {x y ...}
proc centre_of {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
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
      lassign [centre_of $group] x y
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

# ------------------------------------------------------------------ solver synchronizer
# The solver reset's registers that feed a clamp lie south of the trace
# rows, 1 mm from the synchronizer in the north band. The synchronizer's
# flops and multiplexer move to the south always-on band beside u_clk_sw.
# There they take their clock from the free clk net nearby whose arrival
# is closest to that of their old leaf, so the synchronizer is clocked with
# the registers it resets and the clock skew stays that of release 1.4.1.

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
# Beside each other the flops and the multiplexer need none of the
# buffers that joined them across the north band.
set kept [lrange $moved 0 2]
set feed_net [[$bypass findITerm A0] getNet]
foreach inst [lrange $moved 3 end] {
  set output [[output_of $inst] getNet]
  if {[llength [loads_of $output]] > 1} {
    set kept [concat $kept [lrange $moved [lsearch $moved $inst] end]]
    break
  }
  set feed_net [[$inst findITerm A] getNet]
  lift_hold $output
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set moved $kept
lift_hold $feed_net
[$bypass findITerm A0] connect $feed_net
dict set ::touched [$feed_net getName] 1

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

# A free clk net carries clk alone and its chain to the port passes no
# clock gate. The tap buffer adds about 0.13 ns, which the target allows
# for.
set leaf_arrival [get_property [pin_of [$second findITerm CLK]] arrival_max_rise]
set target [expr {$leaf_arrival - 0.13}]
set chosen ""
set best 1e9
foreach clock_net [$block getNets] {
  if {[$clock_net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [output_of $clock_net]
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]
      || [llength [loads_of $clock_net]] >= 7} {
    continue
  }
  lassign [[$driver getInst] getLocation] net_x net_y
  if {abs($net_x - $gate_x) + abs($net_y - $gate_y) > 150 * $dbu} {
    continue
  }
  set clocks [lmap clock [get_property [pin_of $driver] clocks] {get_name $clock}]
  if {$clocks ne {clk}} {
    continue
  }
  set chain [clock_chain [lindex [loads_of $clock_net] 0]]
  set gated 0
  foreach link $chain {
    set link_driver [output_of [lindex $link 0]]
    if {[regexp {lgcp} [[[$link_driver getInst] getMaster] getName]] || [lindex $link 2]} {
      set gated 1
    }
  }
  if {$gated} {
    continue
  }
  set distance [expr {abs([get_property [pin_of $driver] arrival_max_rise] - $target)}]
  if {$distance < $best} {
    set best $distance
    set chosen $clock_net
  }
}
if {$chosen eq ""} {
  utl::error FLW 1043 "u_rst_solver: no free clk net within 150 um of [$gate getName]"
}
set old_clock [[$second findITerm CLK] getNet]
tap_clock $chosen [list [$first findITerm CLK] [$second findITerm CLK]] reset_sync_tap_solver \
  [list [expr {$gate_x - round(10 * $dbu)}] $gate_y]
dict set ::touched [$old_clock getName] 1
utl::info FLW 1042 [format "u_rst_solver: %d cells moved beside %s, clocked from %s (%.3f ns, its leaf %.3f ns)" \
  [llength $moved] [$gate getName] [$chosen getName] [get_property [pin_of [output_of $chosen]] arrival_max_rise] \
  $leaf_arrival]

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

# ------------------------------------------------------------------ synchronous core reset
# Each register with a synchronous reset keeps its clear pin's tree net on
# an AND gate before D, and its clear pin, like those of the registers
# without a reset, goes to a tie cell shared by up to eight neighbours.

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tied {}
set gated 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set synchronous [matches_any $name $synchronous_reset]
  if {!$synchronous && ![matches_any $name $without_reset]} {
    continue
  }
  set clear [$inst findITerm RESET_B]
  if {$clear eq "NULL" || [$clear getNet] eq "NULL"} {
    utl::error FLW 1053 "$name has no reset net"
  }
  set reset_net [$clear getNet]
  lift_hold $reset_net
  dict set ::touched [$reset_net getName] 1
  if {$synchronous} {
    set data [$inst findITerm D]
    set data_net [$data getNet]
    lift_hold $data_net
    dict set ::touched [$data_net getName] 1
    lassign [$inst getLocation] flop_x flop_y
    set gate [new_buffer [$and_master getName] reset_sync_and_$gated reset_sync_data_$gated \
      [list [expr {$flop_x - [$and_master getWidth]}] $flop_y] SIGNAL]
    [$gate findITerm A] connect $data_net
    [$gate findITerm B] connect $reset_net
    $data disconnect
    $data connect [[$gate findITerm X] getNet]
    incr gated
  }
  $clear disconnect
  lappend tied [concat [location_of $clear] [list $clear]]
}
set index 0
foreach group [cluster $tied $::branch_fanout] {
  set tie [odb::dbInst_create $block $tie_master reset_tie_$index]
  set tie_net [odb::dbNet_create $block reset_tie_net_$index]
  $tie setLocation {*}[centre_of $group]
  $tie setPlacementStatus PLACED
  [$tie findITerm L_HI] connect $tie_net
  foreach item $group {
    [lindex $item 2] connect $tie_net
  }
  incr index
}
utl::info FLW 1052 "core reset: $gated registers reset at the clock edge, [llength $tied] clear pins on $index tie cells"

# ------------------------------------------------------------------ direct core branches
# The designed tree reaches the hub's port registers up to 2.2 ns after
# the synchronizer's clock edge, against the port budget.

set core_bypass [$block findInst u_rst_core.u_bypass]
set core_root [[$core_bypass findITerm X] getNet]
lassign [$core_bypass getLocation] core_x core_y
lift_hold $core_root
set index 0
foreach iterm [reset_sinks $core_root] {
  if {![matches_any [string map {\\ {}} [[$iterm getInst] getName]] $core_direct]} {
    continue
  }
  set inst [new_buffer sg13g2_buf_8 reset_core_direct_$index reset_core_direct_net_$index \
    [list [expr {$core_x + round((8 + 6 * $index) * $dbu)}] $core_y] SIGNAL $core_root]
  move_loads [list $iterm] [[$inst findITerm X] getNet]
  incr index
}
utl::info FLW 1054 "u_rst_core: $index port registers on buffers of their own"

# ------------------------------------------------------------------ crossing paths
# The timer here has no set and clear arcs, so the worst clock-launched
# path of each crossing, which the reset's assertion follows about 1.3 to
# 2 ns later, is sped up instead: a stage over 0.35 ns that is not a
# register or a clamp gets the next drive of its cell, for up to three
# passes.

proc stronger {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  foreach size {2 4 8 16} {
    if {$size > $drive && [[ord::get_db] findMaster ${family}_$size] ne "NULL"} {
      return ${family}_$size
    }
  }
  return ""
}

set crossings {}
foreach item $items {
  lappend crossings [[lindex $item 2] getInst] $solver_paths
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm Q] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern paths} $crossing_paths {
    if {[string match $pattern $name]} {
      lappend crossings $inst $paths
      break
    }
  }
}
set resized 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed_here 0
  foreach {inst paths} $crossings {
    lassign $paths option kind pattern
    set path [lindex [find_timing_paths -from [pin_of [$inst findITerm CLK]] $option [get_$kind $pattern] \
      -path_delay max] 0]
    if {$path eq ""} {
      continue
    }
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"
          && $arrival - $previous > 0.35} {
        set cell [$block findInst [get_full_name [$pin instance]]]
        if {$cell ne "NULL" && [[$cell getMaster] findMTerm Q] eq "NULL"
            && ![string match u_iso.* [$cell getName]]} {
          set master [stronger [[$cell getMaster] getName]]
          if {$master ne ""} {
            $cell swapMaster [[ord::get_db] findMaster $master]
            incr changed_here
          }
        }
      }
      set previous $arrival
    }
  }
  incr resized $changed_here
  if {$changed_here == 0} {
    break
  }
}
utl::info FLW 1055 "[expr {[llength $crossings] / 2}] crossing registers, $resized stages on their paths sized up"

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

# A repeater of the solver's branch that lies just inside the fence joins
# the solver's group, and so do the repeaters after it, so the fence is
# sorted once here and again by the legalizer, which then moves them in.
fence_new_cells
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
