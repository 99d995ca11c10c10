# ------------------------------------------------------------------------------
# eco.tcl : hold and electrical repair on the routed tile
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] fence_legalize.tcl]
source [file join [file dirname [info script]] reset_path.tcl]
source [file join [file dirname [info script]] route_violations.tcl]

set block [ord::get_db_block]
set hold_margin 0.08
set trace_row_reach 250

# Endpoints within the hold margin by the timer's worst paths, and with the
# setup slack for a delay cell (about 0.5 ns at the slow corner). Sign-off's
# extraction read hold up to 0.05 ns lower than this one at SRAM inputs
# (runs g11 and g13), so the repair keeps 0.08 ns in hand.
proc hold_misses {margin} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $end endpoint]
    if {[get_property $end slack] < $margin && [get_property $pin slack_max] > 0.6} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

# The driving pin of a net (named apart from scan_stitch.tcl's driver_of,
# which answers a different question).
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ------------------------------------------------------------------ parasitics
# The platform's rules hold one model, so both corners take the same
# extraction. Sign-off reads min RC at the fast corner and max RC at the
# slow one, which the hold margin and the repair margins cover.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef

puts "before the ECO, extracted parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------ rounds
# Round 1 repairs hold and then slew, load and fanout. Hold repair can
# weaken a driver whose net the routed extraction then reads too slow, so a
# later round repairs what the extraction after the round before still
# shows. Round 2 always runs, because the load of a net that round 1
# buffered is only known once routed, and sign-off read 327 fF against
# 300 on two such nets that this extraction passed (layout p14f); its
# repair keeps the margin below. The routing of round 2 can itself take
# hold under the margin (run g18: 0.054 ns on the extraction, 0.029 ns at
# sign-off, at a trace macro's B_ADDR[6]), so further rounds may follow, up
# to five (layout p14h ended its third round with a load of 310 fF against
# 300 and hold at 0.043 ns, which sign-off read as 332 fF and 0.016 ns).

for {set round 1} {$round <= 5} {incr round} {
  if {$round > 2 && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
      && [llength [hold_misses $hold_margin]] == 0} {
    break
  }

  # repair
  # The cells and masters of the routed tile are kept, so that every cell
  # the repair adds or resizes is known afterwards.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental

  if {$round == 1} {
    # stale hold cells
    # Hold cells from the tree stage were sized on placement parasitics and
    # the clock of that stage, and some are no longer needed (run g7: 1.16
    # ns of hold cells on the path from hub_in_valid to a hub input register
    # whose hold had 0.14 ns to spare with them). A cell whose path keeps
    # more hold slack than the cell's own delay at the fast corner goes,
    # and hold is repaired again on the extraction. They go before the
    # trace rows are buffered, since a cell removed in front of a macro pin
    # joins the pin to the net behind it (run g16 left buffer 4's A_DIN[20]
    # on a net from the strip that fed buffer 1 too).
    set stale {}
    foreach inst [$block getInsts] {
      if {![string match hold* [$inst getName]] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [get_pins "[$inst getName]/A"]
      set output [get_pins "[$inst getName]/X"]
      set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
      if {[get_property $output slack_min] > $delay + $hold_margin} {
        lappend stale [$inst getName]
      }
    }
    if {[llength $stale] > 0} {
      remove_buffers {*}$stale
    }
    utl::info FLW 987 "ECO: [llength $stale] hold cells removed, their hold slack being above their delay"

    # trace rows
    # A net into trace buffers of both rows would reach row 2's south-facing
    # pins from a driver above row 1 (run f3: 0.45 ns of slew against 0.38
    # on A_BIST_WEN of buffer 4), so each row's macro pins get a buffer of
    # their own, placed just outside the edge that their pins face.
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set sides {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [string match *CLK $pin] ||
            ![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
          continue
        }
        dict lappend sides [$inst getOrient] $iterm
      }
      if {[dict size $sides] == 0} {
        continue
      }
      # A single row gets its buffer too when the driver stands far from its
      # pins (run g17: 0.39 ns of slew against 0.38 on B_REN of buffer 4, from
      # a driver in the strip over a route of 1.5 mm round the macros).
      if {[dict size $sides] == 1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [[lindex [dict values $sides] 0 0] getAvgXY] found pin_x pin_y
        set dbu [$block getDbUnitsPerMicron]
        if {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / $dbu < $trace_row_reach} {
          continue
        }
      }
      foreach {orient iterms} $sides {
        set pins {}
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
          lassign [$iterm getAvgXY] found pin_x pin_y
          set x [expr {$x + $pin_x}]
          set y [expr {$y + $pin_y}]
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {$x / [llength $iterms] / $dbu}]
        set y [expr {$y / [llength $iterms] / $dbu}]
        set box [[[lindex $iterms 0] getInst] getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set y [expr {$y > $centre ? $y + 4.0 : $y - 4.0}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
          -buffer_name trace_row_buffer -net_name trace_row_net
        incr split
      }
    }
    utl::info FLW 982 "ECO: $split trace-row buffers"

    # The largest delay cells are barred from this repair: where a hold
    # margin lacked a few hundredths of a ns, it put 0.52 ns of them at the
    # fast corner, 1.28 ns at the slow one, on inputs from hub_in_data (run
    # g16), which so missed setup in solver_off. The repair is asked to keep 0.3 ns
    # of setup slack, the goal's 0.15 ns with that much more for sign-off's
    # extraction (runs g17 to g19 did not show whether it bound).
    set large_delay_cells [get_lib_cells {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
    set_dont_use $large_delay_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0.3 -verbose
    unset_dont_use $large_delay_cells
  }

  # leftover hold
  # Repair can leave a few endpoints, most of them SRAM address inputs with
  # up to 0.85 ns of hold behind a register that drives six macros (run g7:
  # write_pointer[1] at -0.07 ns). Each gets a delay cell of its own.
  set delayed 0
  foreach pin [hold_misses $hold_margin] {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
      -buffer_name hold_delay -net_name hold_delay
    incr delayed
  }
  utl::info FLW 986 "ECO round $round: $delayed hold endpoints got a delay cell"

  # core reset paths on the extraction
  # Sign-off's extraction read 0.610 ns at a pin that this one held under
  # 0.45 ns (layout p14j), so the bound here keeps a third in hand.
  repair_reset_path 0.35 {}

  # cells without loads
  # Repair can leave a buffer or inverter whose output drives nothing (run
  # g9: one inverter of a rebuffered chain), which no extraction annotates.
  # It goes, and the nets at its inputs are routed again. Spare cells,
  # which are held by dont_touch, stay.
  set dead_nets {}
  set dead 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set used 0
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set used [expr {$used || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
        lappend outputs $net
      } else {
        lappend inputs [$net getName]
      }
    }
    if {!$used} {
      lappend dead_nets {*}$inputs
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr dead
    }
  }
  utl::info FLW 988 "ECO round $round: $dead buffers and inverters without loads removed"

  # Sign-off reads more via resistance than this extraction even with the
  # LEF's values (2,038 against 1,340 ohm on one trace command net of run f2),
  # so the ECO repairs slew at half the limit. It also read 314 fF on a net
  # that this extraction kept under the load limit less 20% (run g13), so
  # load is repaired with 30% in hand.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 30 -verbose

  # legalization
  # Only the new and resized cells may move. Everything else is locked
  # while the detailed placer runs and placed again after it.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 980 "ECO round $round: [llength $changed] cells added or resized"

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # routing
  # Every net on a changed cell loses its wires and is routed again.
  set touched {}
  foreach name $dead_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $touched $name]} {
      continue
    }
    dict set touched $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  utl::info FLW 981 "ECO round $round: [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

  set drc_report $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
  file delete -force $drc_report
  set route_args [list -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1]
  detailed_route {*}$route_args
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }

  # The router can end a round with a violation left (layout p14k: one), so
  # it runs again on what is left while its report holds one, twice at most.
  for {set retry 1} {$retry <= 2 && [route_violations $drc_report] > 0} {incr retry} {
    utl::info FLW 989 "ECO round $round: [route_violations $drc_report] routing violations left, routing again"
    detailed_route {*}$route_args
  }
  if {[route_violations $drc_report] > 0} {
    utl::error FLW 990 "ECO round $round ends with [route_violations $drc_report] routing violations"
  }
  check_antennas

  # fill and supplies
  filler_placement $::env(FILL_CELLS)
  check_placement
  fence_new_cells
  connect_supplies

  # timing after the round
  extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
  write_spef $::env(RESULTS_DIR)/6_1_eco.spef
  read_spef $::env(RESULTS_DIR)/6_1_eco.spef
  puts "after ECO round $round, extracted parasitics"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
