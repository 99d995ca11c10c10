# ------------------------------------------------------------------------------
# bist_compared.tcl : compare flops of release 1.1 on the routed tile
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_bist_compared.odb 6_0_bist_compared.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] fence_legalize.tcl]
source $::env(ROUTE_LAYERS_TCL)

set db     [ord::get_db]
set block  [ord::get_db_block]
set solver [$block findGroup solver]
set fanout_limit 8
set report [open $::env(REPORTS_DIR)/bist_compared.rpt w]

proc note {text} {
  puts $::report $text
  puts $text
}

# ------------------------------------------------------------------ netlist walks

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The cell that drives a net, seen up through buffers
proc root_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [input_net $inst] eq "NULL"} {
      return $inst
    }
    set net [input_net $inst]
  }
}

# The first net of the buffer tree that holds a net
proc tree_top {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [input_net [$driver getInst]] eq "NULL"} {
      return $net
    }
    set net [input_net [$driver getInst]]
  }
}

# Every net of the buffer tree that holds a net
proc tree_nets {net} {
  set nets [list [tree_top $net]]
  set found {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets next]
    lappend found $next
    foreach iterm [signal_loads $next] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The combinational cells and nets ahead of one register input, breadth first
proc fan_in {iterm} {
  set cells {}
  set nets [list [$iterm getNet]]
  set visited {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_register [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    dict set cells [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
  return [list $cells [dict values $visited]]
}

proc centre_of {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    incr count
  }
  return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}

proc fanout_of {net} {
  return [llength [signal_loads $net]]
}

# The nets of a clock tree that drive no buffer of it. A new sink on a net
# higher up would delay every branch below that net, so new sinks go on
# these only.
proc leaf_nets {nets} {
  set leaves {}
  foreach net $nets {
    set leaf 1
    foreach iterm [signal_loads $net] {
      if {[is_buffer [$iterm getInst]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The net of a buffer tree with room for one more load that lies nearest
# to a point, or NULL
proc nearest_with_room {nets x y} {
  set best NULL
  set best_distance 0
  foreach candidate $nets {
    if {[fanout_of $candidate] >= $::fanout_limit || [driver_of $candidate] eq "NULL"} {
      continue
    }
    lassign [centre_of $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ------------------------------------------------------------------ wrappers
# Every bank and trace wrapper has a sticky fail register. Its fan-in gives
# the compare strobe and the clear, each found by the register that drives
# it, so buffers that repair added on the way are seen through. Names keep
# the database's escaped brackets, so they are compared as plain strings.

set wrappers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*\.u_bank\.)failed\$_DFFE_PN0P_$} $name -> prefix]} {
    lappend wrappers [list bank $prefix $inst check_2 u_mbist.bank_clear]
  } elseif {[regexp {^(.*\.u_buffer\.)bist_fail\$_DFFE_PN0P_$} $name -> prefix]} {
    lappend wrappers [list trace $prefix $inst check_loaded u_mbist.bist_clear]
  }
}
set expected 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr expected
  }
}
if {[llength $wrappers] != $expected} {
  utl::error FLW 961 "[llength $wrappers] wrappers found, expected $expected"
}

# ------------------------------------------------------------------ edits
# The fill goes first, so that the new cells find free sites next to their
# wrapper's fail register. Incremental global routing then keeps every
# guide but those of the nets that change.

set cells_before [llength [$block getInsts]]
remove_fillers
set filled [expr {$cells_before - [llength [$block getInsts]]}]
global_route -start_incremental

set touched {}
set added {}
set requests {}
foreach wrapper $wrappers {
  lassign $wrapper kind prefix failed strobe_register clear_register
  lassign [$failed getLocation] x y
  set failed_net [[$failed findITerm Q] getNet]
  lassign [fan_in [$failed findITerm D]] cone cone_nets

  # strobe and clear
  set strobe NULL
  set clear NULL
  foreach net $cone_nets {
    set root [root_of $net]
    if {$root eq "NULL"} {
      continue
    }
    if {$strobe eq "NULL" && [string first "${prefix}${strobe_register}\$" [$root getName]] == 0} {
      set strobe $net
    }
    if {$clear eq "NULL" && [string first "${clear_register}\$" [$root getName]] == 0} {
      set clear $net
    }
  }
  if {$strobe eq "NULL" || $clear eq "NULL"} {
    utl::error FLW 962 "[$failed getName]: compare strobe or clear not found in its fan-in"
  }

  # result loads
  # A load of the fail register outside its own fan-in reads the result as
  # fail; one behind an inverter of that fan-in reads it as pass.
  set fail_loads {}
  set pass_loads {}
  foreach iterm [signal_loads $failed_net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    if {![dict exists $cone [$inst getName]]} {
      lappend fail_loads $iterm
    } elseif {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
      set inverted [[$inst findITerm Y] getNet]
      foreach load [signal_loads $inverted] {
        if {![dict exists $cone [[$load getInst] getName]]} {
          lappend pass_loads $load
        }
      }
      dict set touched [$inverted getName] $inverted
    }
  }
  if {([llength $fail_loads] > 0) == ([llength $pass_loads] > 0)} {
    utl::error FLW 963 "[$failed getName]: [llength $fail_loads] fail and [llength $pass_loads] pass loads"
  }

  # cells
  set register [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] "${prefix}compared\$_DFFE_PN0P_"]
  set keep     [odb::dbInst_create $block [$db findMaster sg13g2_nor2_1] "${prefix}compared_keep"]
  set next     [odb::dbInst_create $block [$db findMaster sg13g2_nor2_1] "${prefix}compared_next"]
  if {[llength $pass_loads] > 0} {
    set result [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] "${prefix}compared_pass"]
    set result_pins {A B_N}
    set result_loads $pass_loads
  } else {
    set result [odb::dbInst_create $block [$db findMaster sg13g2_nand2b_1] "${prefix}compared_fail"]
    set result_pins {A_N B}
    set result_loads $fail_loads
  }
  set cells [list $register $keep $next $result]

  # nets
  set compared_net [odb::dbNet_create $block "${prefix}compared"]
  set keep_net     [odb::dbNet_create $block "${prefix}compared_kept"]
  set next_net     [odb::dbNet_create $block "${prefix}compared_d"]
  set result_net   [odb::dbNet_create $block "${prefix}compared_result"]

  # compared = (compared | strobe) & ~clear, reset with the fail register
  connect_pin $keep A $compared_net
  lappend requests [list $keep B $strobe $x $y]
  connect_pin $keep Y $keep_net
  connect_pin $next A $keep_net
  lappend requests [list $next B $clear $x $y]
  connect_pin $next Y $next_net
  connect_pin $register D $next_net
  connect_pin $register Q $compared_net
  foreach pin {CLK RESET_B SCE} {
    lappend requests [list $register $pin [[$failed findITerm $pin] getNet] $x $y]
  }

  # The new register joins the scan chain just ahead of the fail register.
  set scan_in [[$failed findITerm SCD] getNet]
  connect_pin $register SCD $scan_in
  connect_pin $failed SCD $compared_net

  # result
  connect_pin $result [lindex $result_pins 0] $failed_net
  connect_pin $result [lindex $result_pins 1] $compared_net
  connect_pin $result Y $result_net
  foreach load $result_loads {
    set load_inst [$load getInst]
    set load_pin  [[$load getMTerm] getName]
    connect_pin $load_inst $load_pin $result_net
  }

  # place
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$kind eq "bank"} {
      $solver addInst $inst
    }
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict set touched [$failed_net getName] $failed_net
  note [format "%-5s %-44s strobe %-40s clear %-24s %s loads %d" $kind $prefix [$strobe getName] [$clear getName] \
    [expr {[llength $pass_loads] > 0 ? "pass" : "fail"}] [llength $result_loads]]
}

# ------------------------------------------------------------------ shared nets
# Strobe, clear, clock, reset and scan enable come from buffer trees whose
# nets may already drive the library's fanout limit of 8. Each new input
# takes its own register's net if that has room, else the nearest net of its
# tree with room; in a clock tree only the nets that drive no buffer count,
# so that no branch of the tree is slowed. A tree without room for all of its
# new inputs gets one buffer for them, at their centre.

set by_root {}
foreach request $requests {
  dict lappend by_root [[tree_top [lindex $request 2]] getName] $request
}
set split 0
foreach {root tree_requests} $by_root {
  set nets [tree_nets [lindex $tree_requests 0 2]]
  if {[lindex $tree_requests 0 1] eq "CLK"} {
    set nets [leaf_nets $nets]
  }
  set room 0
  foreach net $nets {
    incr room [expr {max(0, $fanout_limit - [fanout_of $net])}]
  }
  if {$room >= [llength $tree_requests]} {
    foreach request $tree_requests {
      lassign $request inst pin net x y
      set target [nearest_with_room [concat [list $net] $nets] $x $y]
      if {[fanout_of $net] < $fanout_limit} {
        set target $net
      }
      connect_pin $inst $pin $target
      dict set touched [$target getName] $target
    }
    continue
  }

  set x 0.0
  set y 0.0
  set in_solver 0
  foreach request $tree_requests {
    set x [expr {$x + [lindex $request 3]}]
    set y [expr {$y + [lindex $request 4]}]
    if {[in_solver_group [lindex $request 0]]} {
      set in_solver 1
    }
  }
  set x [expr {int($x / [llength $tree_requests])}]
  set y [expr {int($y / [llength $tree_requests])}]
  set source [nearest_with_room $nets $x $y]
  if {$source eq "NULL" || [llength $tree_requests] > $fanout_limit} {
    utl::error FLW 960 "the tree of $root has no room for a buffer of [llength $tree_requests] new loads"
  }
  incr split
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "bist_compared_buffer_$split"]
  set buffered [odb::dbNet_create $block "bist_compared_net_$split"]
  connect_pin $buffer A $source
  connect_pin $buffer X $buffered
  foreach request $tree_requests {
    connect_pin [lindex $request 0] [lindex $request 1] $buffered
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$in_solver} {
    $solver addInst $buffer
  }
  lappend added $buffer
  dict set touched [$source getName] $source
  dict set touched [$buffered getName] $buffered
  note "buffer $split on $root for [llength $tree_requests] new loads"
}

# ------------------------------------------------------------------ legalization
# Only the new cells may move, each to the free site nearest its wrapper.

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set dbu [$block getDbUnitsPerMicron]
foreach inst $added {
  lassign [$inst getLocation] x y
  note [format "  %-64s %-18s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]]
}

# ------------------------------------------------------------------ routing
# Only the nets whose pins changed lose their wires.

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "cells added: [llength $added]; fill cells taken out: $filled; nets to route again: [dict size $touched]"

# The nets to route again keep below Metal5, because the detailed router
# moves the wires that are in their way, and a clock trunk moved on Metal5
# or TopMetal1 cost 10.7 ps of setup on a path that the ECO never touched
# (run bc1).
keep_route_layers Metal2 Metal4 [dict keys $touched]
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_bist_compared.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/bist_compared_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas

# ------------------------------------------------------------------ fill and supplies

filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies

# ------------------------------------------------------------------ timing
# The slack at every new register input is reported on extracted
# parasitics. No repair is scripted, because none showed a miss (run bc1).

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
write_spef $::env(RESULTS_DIR)/6_1_bist_compared.spef
read_spef $::env(RESULTS_DIR)/6_1_bist_compared.spef

puts "after the ECO, extracted parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach wrapper $wrappers {
  set prefix [lindex $wrapper 1]
  foreach pin {D SCD} {
    set path_pin [get_pins "${prefix}compared\$_DFFE_PN0P_/$pin"]
    note [format "  %-48s %-3s setup %7.3f hold %7.3f" $prefix $pin \
      [get_property $path_pin slack_max] [get_property $path_pin slack_min]]
  }
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
