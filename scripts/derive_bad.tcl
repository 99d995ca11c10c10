# ------------------------------------------------------------------------------
# derive_bad.tcl : one deliberate fault written into a copy of a layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

set kind [need_env BAD_KIND]
if {[info exists ::env(CHECK_NETLIST)]} {
  set block [read_netlist $::env(CHECK_NETLIST) mullein_hil]
} else {
  set block [read_layout [need_env CHECK_DEF]]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set fence [lindex [[$block findRegion solver] getBoundaries] 0]
}

proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc tie_net {master pin} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] fault_tie]
  set net [odb::dbNet_create $block fault_tie_net]
  [$tie findITerm $pin] connect $net
  return $net
}

# The register behind an output port, through buffers.
proc driver_register {port} {
  set net [[find_port [ord::get_db_block] $port] getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "nothing drives $port"
    }
    if {[is_flop $driver]} {
      return $driver
    }
    if {![is_buffer_cell $driver]} {
      error "$port comes from [plain_name $driver], not from a register"
    }
    set net [[lindex [signal_pins $driver input] 0] getNet]
  }
}

# The clamp behind an output port, through buffers.
proc driver_clamp {port} {
  set net [[find_port [ord::get_db_block] $port] getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [is_clamp_cell $driver]} {
      return $driver
    }
    if {$driver eq "NULL" || ![is_buffer_cell $driver]} {
      error "no clamp drives $port"
    }
    set net [[lindex [signal_pins $driver input] 0] getNet]
  }
}

proc move_port {name x y} {
  set bpin [lindex [[find_port [ord::get_db_block] $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width  [$box getDX]
  set height [$box getDY]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
}

switch $kind {
  pin_south {
    set target hub_in_valid
    move_port $target [expr {[$die xMin] + 200 * $dbu}] [$die yMin]
  }
  ring_low {
    set target ring_in_data\[0\]
    move_port $target [$die xMin] [expr {[$fence yMin] + 10 * $dbu}]
  }
  trace_flip {
    set inst [first_inst {^u_trace\.g_buffer\[0\]\..*u_mem$}]
    set target [plain_name $inst]
    set box [$inst getBBox]
    set orientation [expr {[$inst getOrient] eq "MX" ? "R0" : "MX"}]
    set old_x [$box xMin]
    set old_y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x + $old_x - [$box xMin]}] [expr {$y + $old_y - [$box yMin]}]
  }
  macro_overlap {
    set inst [first_inst {^u_solver\.g_lane\[1\]\..*u_mem$}]
    set other [first_inst {^u_solver\.g_lane\[0\]\..*u_mem$}]
    set target [plain_name $inst]
    lassign [$other getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 20 * $dbu}] $y
    $inst setPlacementStatus FIRM
  }
  clamp_bypass {
    if {[info exists ::env(BAD_CLAMP)]} {
      set clamp [inst_named $block $::env(BAD_CLAMP)]
    } elseif {[info exists ::env(BAD_PORT)]} {
      set clamp [driver_clamp $::env(BAD_PORT)]
    } else {
      set clamp [first_inst {^u_iso\..*u_clamp$}]
    }
    set target [plain_name $clamp]

    # The AND2 pins are interchangeable, so the data input is the one
    # that traces back to the solver
    set input [clamp_data_net $clamp]
    if {$input eq "NULL"} {
      error "no solver-driven input on [plain_name $clamp]"
    }
    set output [[$clamp findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $clamp} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $clamp
  }
  clamp_inside {
    set clamp [first_inst {^u_iso\..*u_clamp$}]
    set target [plain_name $clamp]
    $clamp setLocation [expr {[$fence xMin] + 20 * $dbu}] [expr {[$fence yMin] + 20 * $dbu}]
  }
  enable_direct {
    set clamp [first_inst {^u_iso\..*u_clamp$}]
    set target [plain_name $clamp]
    set register [first_inst {(^|\.)iso_en(\$|$)}]
    set enable [$clamp findITerm B]
    $enable disconnect
    $enable connect [[$register findITerm Q] getNet]
  }
  supply_swap {
    set inst [first_inst {^u_solver\..*\$_DFF}]
    set target [plain_name $inst]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        $iterm connect [$block findNet VDD_AON]
      }
    }
  }
  chain_skip {
    # The second flop of the first chain with three or more leaves the
    # chain and keeps its function
    set flops {}
    for {set index 0} {$index < [scan_port_count $block] && [llength $flops] < 3} {incr index} {
      set flops [dict get [trace_chain $block $index] flops]
    }
    if {[llength $flops] < 3} {
      error "no chain holds three flops"
    }
    set inst [lindex $flops 1]
    set target [plain_name $inst]
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    [[lindex $flops 2] findITerm SCD] disconnect
    [[lindex $flops 2] findITerm SCD] connect [[[lindex $flops 0] findITerm Q] getNet]
  }
  scan_out_swap {
    # The cells that drive the two ports trade nets, so each port shows the
    # other chain
    set target "scan_out\[0\] and scan_out\[1\]"
    set drivers {}
    foreach port {scan_out[0] scan_out[1]} {
      set net [[find_port $block $port] getNet]
      set found NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set found $iterm
        }
      }
      if {$found eq "NULL"} {
        error "no cell drives $port"
      }
      lappend drivers $found $net
    }
    lassign $drivers first_driver first_net second_driver second_net
    $first_driver disconnect
    $second_driver disconnect
    $first_driver connect $second_net
    $second_driver connect $first_net
  }
  chain_cut {
    set chain [trace_chain $block 0]
    set inst [lindex [dict get $chain flops] 1]
    set target [plain_name $inst]
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm Q] getNet]
  }
  scan_enable_lost {
    # A flop whose functional input is its scan input would hide the fault.
    set chain [trace_chain $block 0]
    set inst NULL
    foreach flop [dict get $chain flops] {
      if {[[$flop findITerm D] getNet] ne [[$flop findITerm SCD] getNet]} {
        set inst $flop
      }
    }
    if {$inst eq "NULL"} {
      error "every flop of chain 0 shifts its functional input"
    }
    set target [plain_name $inst]
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect [tie_net sg13g2_tielo L_LO]
  }
  reset_lost {
    if {[info exists ::env(BAD_REGISTER)]} {
      set inst [first_inst $::env(BAD_REGISTER)]
    } elseif {[info exists ::env(BAD_PORT)]} {
      set inst [driver_register $::env(BAD_PORT)]
    } else {
      set inst [driver_register s_axi_bvalid]
    }
    set target [plain_name $inst]
    [$inst findITerm RESET_B] disconnect
    [$inst findITerm RESET_B] connect [tie_net sg13g2_tiehi L_HI]
  }
  solver_reset {
    # Always-on registers wrongly reset by the solver domain reset, taken
    # from the sequencer's busy flop
    set solver_reset [[[first_inst {^u_solver\.u_seq\.busy\$}] findITerm RESET_B] getNet]
    set moved {}
    foreach inst [$block getInsts] {
      if {[is_flop $inst] && [regexp [need_env BAD_REGISTER] [plain_name $inst]]} {
        [$inst findITerm RESET_B] disconnect
        [$inst findITerm RESET_B] connect $solver_reset
        lappend moved [plain_name $inst]
      }
    }
    if {[llength $moved] == 0} {
      error "no register matches $::env(BAD_REGISTER)"
    }
    set target "[lindex $moved 0] and [expr {[llength $moved] - 1}] more"
  }
  gate_floating {
    # A clock gate whose enable is cut, so its latch holds an unknown value
    set inst [first_inst [need_env BAD_GATE]]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      error "[plain_name $inst] is no clock gate"
    }
    set target [plain_name $inst]
    [$inst findITerm GATE] disconnect
  }
  cell_moved {
    # One standard cell one site to the east, as a rebuild that differs
    # from the base would place it
    set inst [first_inst [expr {[info exists ::env(BAD_INSTANCE)] ? $::env(BAD_INSTANCE) : {^u_hub\.}}]]
    set target [plain_name $inst]
    set site [[lindex [$block getRows] 0] getSite]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [$site getWidth]}] $y
  }
  leaf_load_added {
    # One scan_en leaf net takes loads from its neighbours up to BAD_LOADS
    # (7 on release 1.4, one over the design's six; 8 on release 1.4.1)
    set wanted [need_env BAD_LOADS]
    set leaves {}
    foreach net [$block getNets] {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq "" || ![string match dist_scan_en_solver_0_* [plain_name [$driver getInst]]]} {
        continue
      }
      set repeaters 0
      foreach iterm [$net getITerms] {
        incr repeaters [expr {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]}]
      }
      if {$repeaters == 0} {
        lappend leaves $net
      }
    }
    if {[llength $leaves] < 2} {
      error "fewer than two scan_en leaf nets in the solver"
    }
    set full [lindex $leaves 0]
    set pins [lmap iterm [$full getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach net [lrange $leaves 1 end] {
      if {[llength $pins] >= $wanted} {
        break
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [llength $pins] < $wanted} {
          $iterm disconnect
          $iterm connect $full
          lappend pins $iterm
        }
      }
    }
    set target "[plain_name $full] at [llength $pins] loads"
  }
  spare_joined {
    # A spare gate's output joins the net of the nearest logic input, as a
    # change would that used the spare and left it in the base record
    set spare [first_inst [expr {[info exists ::env(BAD_SPARE)] ? $::env(BAD_SPARE) : {^spare_.*_nand2$}}]]
    set target [plain_name $spare]
    lassign [centre_of $spare] spare_x spare_y
    set nearest NULL
    set best inf
    foreach inst [$block getInsts] {
      if {[string match spare_* [plain_name $inst]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      lassign [centre_of $inst] x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$distance >= $best} {
        continue
      }
      foreach iterm [signal_pins $inst input] {
        if {[$iterm getNet] ne "NULL"} {
          set nearest $iterm
          set best $distance
          break
        }
      }
    }
    if {$nearest eq "NULL"} {
      error "no logic input found near $target"
    }
    set output [lindex [signal_pins $spare output] 0]
    $output disconnect
    $output connect [$nearest getNet]
    append target " on [plain_name [$nearest getNet]]"
  }
  spare_group_removed {
    # The solver group whose loss leaves cells farthest from any other
    # group is removed with its tie nets. The distance to a group is taken
    # to its farthest cell, as the spares record takes it.
    set members [dict create]
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        continue
      }
      if {[regexp {^(spare_solver_\d+)_} [plain_name $inst] -> key]} {
        dict lappend members $key $inst
      } elseif {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "solver"} {
        lappend cells [centre_of $inst]
      }
    }
    if {[dict size $members] < 2} {
      error "fewer than two solver spare groups"
    }
    set places {}
    dict for {key insts} $members {
      set sums [lmap inst $insts {
        lassign [centre_of $inst] x y
        list [expr {$x + $y}] [expr {$x - $y}] [expr {$y - $x}] [expr {-$x - $y}]
      }]
      lappend places [list $key {*}[lmap index {0 1 2 3} {tcl::mathfunc::min {*}[lmap sum $sums {lindex $sum $index}]}]]
    }
    set loss [dict create]
    foreach cell $cells {
      lassign $cell x y
      set first inf
      set second inf
      set nearest ""
      foreach place $places {
        lassign $place key pp pm mp mm
        set distance [expr {max($x + $y - $pp, $x - $y - $pm, $y - $x - $mp, -$x - $y - $mm)}]
        if {$distance < $first} {
          set second $first
          set first $distance
          set nearest $key
        } elseif {$distance < $second} {
          set second $distance
        }
      }
      if {![dict exists $loss $nearest] || $second > [dict get $loss $nearest]} {
        dict set loss $nearest $second
      }
    }
    set key [expr {[info exists ::env(BAD_GROUP)] ? $::env(BAD_GROUP) : [lindex [lsort -real -decreasing -stride 2 -index 1 $loss] 0]}]
    if {![dict exists $members $key]} {
      error "no spare group named $key"
    }
    set target $key
    if {[dict exists $loss $key]} {
      append target [format " (its cells then lie up to %.1f um from a group)" [expr {[dict get $loss $key] / double($dbu)}]]
    }
    set nets {}
    foreach inst [dict get $members $key] {
      foreach iterm [signal_pins $inst output] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    foreach inst [dict get $members $key] {
      odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $nets] {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  gate_test_mode -
  gate_scan_en {
    # A register gate whose test enable is on the other test port, at a
    # gate whose enable net feeds other logic too, so that a fault forced
    # on the net instead of the pin would be seen there
    set port [expr {$kind eq "gate_test_mode" ? "test_mode" : "scan_en"}]
    set gate [first_inst [need_env BAD_GATE]]
    set target [plain_name $gate]
    if {[lsearch -exact [register_gates $block] $gate] < 0} {
      error "$target is no register gate"
    }
    set others 0
    foreach iterm [[[$gate findITerm GATE] getNet] getITerms] {
      if {[$iterm isInputSignal] && !([is_clock_gate_cell [$iterm getInst]] && [[$iterm getMTerm] getName] eq "GATE")} {
        incr others
      }
    }
    if {$others == 0} {
      error "the enable net of $target has no load but gate pins"
    }
    if {[enable_source [$gate findITerm SCE]] eq $port} {
      error "$target already takes $port"
    }
    [$gate findITerm SCE] disconnect
    [$gate findITerm SCE] connect [[find_port $block $port] getNet]
  }
  default {
    error "unknown fault $kind"
  }
}

puts "fault $kind written at $target"
if {[info exists ::env(CHECK_NETLIST)]} {
  file mkdir [file dirname [need_env BAD_NETLIST]]
  write_verilog $::env(BAD_NETLIST)
} else {
  file mkdir [file dirname [need_env BAD_DEF]]
  write_def $::env(BAD_DEF)
}
