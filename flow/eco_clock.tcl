# ------------------------------------------------------------------------------
# eco_clock.tcl : clock offsets measured on the routed tile's extraction
# ------------------------------------------------------------------------------

# Sourced by the ECO after the incremental route has started and before hold
# repair. The tree stage balances the clock on placement parasitics, where the
# always-on branches, long chains of small inverters and buffers along the
# strip, read about 0.3 ns faster at the slow corner than once routed, while
# the solver branch behind u_clk_sw, built of strong buffers, moves by under
# 0.1 ns (run g16). The solver's registers were thereby clocked 0.26 ns before
# the always-on ones at the slow corner, which took the clock skew to 0.68 ns
# and the port register skew to 0.39 ns, and made the mean clock arrival that
# port budgets count from differ between the modes by as much. Three offsets
# are therefore corrected here on the extraction (runs g17 to g19), each at
# one place of the tree, so that the registers behind it keep their skew to
# each other.

source [file join [file dirname [info script]] gate_balance.tcl]

# Register clock pins and clock gates below a net, walked through buffers,
# inverters and gates; antenna diodes on the clock nets are neither.
proc tree_walk {net} {
  set pins {}
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set gate [expr {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"}]
      if {$gate} {
        lappend gates [$inst getName]
      }
      if {$gate || [regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![string match RM_* $master] && ![string match sg13g2_antenna* $master]} {
        lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $pins $gates]
}

proc tree_registers {net} {
  return [lindex [tree_walk $net] 0]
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

# ------------------------------------------------------------------ solver branch
# Buffers go in at the output of u_clk_sw until the solver's registers reach
# the always-on registers' mean arrival at the slow corner, within the
# tolerance. At the fast corner the two branches were 0.03 ns apart, so each
# buffer (about 0.12 ns slow, 0.05 ns fast) leaves the solver that much later
# there; hold is repaired after this on the new clock.
proc align_solver_branch {tolerance} {
  set block [ord::get_db_block]
  set gate NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match u_clk_sw* [$inst getName]]} {
      set gate $inst
    }
  }
  if {$gate eq "NULL"} {
    utl::error FLW 990 "ECO: no solver clock gate u_clk_sw"
  }
  set solver [tree_registers [[$gate findITerm GCLK] getNet]]
  set all [tree_registers [[$block findBTerm clk] getNet]]
  set in_solver [dict create]
  foreach pin $solver {
    dict set in_solver $pin 1
  }
  set always_on {}
  foreach pin $all {
    if {![dict exists $in_solver $pin]} {
      lappend always_on $pin
    }
  }
  if {[llength $solver] == 0 || [llength $always_on] == 0} {
    utl::error FLW 991 "ECO: no registers found on the solver or always-on branch"
  }
  set offset [expr {[mean_arrival $always_on] - [mean_arrival $solver]}]
  set start $offset
  set added 0
  while {$offset > $tolerance && $added < 4} {
    set net [[$gate findITerm GCLK] getNet]
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
      -buffer_name solver_clock_delay -net_name solver_clock_delay]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    incr added
    set offset [expr {[mean_arrival $always_on] - [mean_arrival $solver]}]
  }
  utl::info FLW 992 [format "ECO: solver branch %d buffers, %d solver and %d always-on registers, offset %.3f to %.3f ns" \
    $added [llength $solver] [llength $always_on] $start $offset]
}

# ------------------------------------------------------------------ trace read gates
# The tree stage holds each trace read gate's registers the given time after
# their macro's aclk read port, by buffers at the gate's clock pin. Once
# routed they stood 0.17 to 0.45 ns after it (run g16), and the latest of
# them set the clock skew. A holding buffer goes again while the registers
# stay at least that time after the macro without it.
proc trim_trace_holds {after} {
  set block [ord::get_db_block]
  set gates {}
  foreach gate [$block getInsts] {
    if {[regexp {^u_trace\.g_buffer\[\d+\]\.u_buffer\.u_gate_capture\.} [string map {\\ {}} [$gate getName]]]} {
      lappend gates [$gate getName]
    }
  }
  set removed 0
  foreach gate_name $gates {
    # the list holds names, since a removed buffer leaves no object behind
    set gate [$block findInst $gate_name]
    set name [string map {\\ {}} $gate_name]
    regexp {^(u_trace\.g_buffer\[\d+\]\.u_buffer)\.} $name -> wrapper
    set registers [tree_registers [[$gate findITerm GCLK] getNet]]
    set target [expr {[pin_arrival $wrapper.u_mem/B_CLK] + $after}]
    while {1} {
      set driver [net_driver [[$gate findITerm CLK] getNet]]
      if {$driver eq "NULL" || ![string match gate_delay* [[$driver getInst] getName]]} {
        break
      }
      set buffer [string map {\\ {}} [[$driver getInst] getName]]
      set delay [expr {[pin_arrival $buffer/X] - [pin_arrival $buffer/A]}]
      set earliest [tcl::mathfunc::min {*}[lmap pin $registers {pin_arrival $pin}]]
      if {$earliest - $delay < $target} {
        break
      }
      remove_buffers [[$driver getInst] getName]
      incr removed
    }
    utl::info FLW 993 [format "ECO: %s registers from %.3f ns, target %.3f ns" $name \
      [tcl::mathfunc::min {*}[lmap pin $registers {pin_arrival $pin}]] $target]
  }
  utl::info FLW 994 "ECO: $removed trace read holding buffers removed"
}

# ------------------------------------------------------------------ gate extremes
# With the solver branch in place, the clock skew is set by a few register
# gates of the always-on domain whose registers stand far from the clock's
# mean on the extraction (run g17: the MBIST command and trace compare
# gates 0.2 to 0.29 ns early, the trace bypass and ring capture gates up to
# 0.35 and 0.28 ns late, at the slow corner). A gate whose registers reach
# past the tolerance late moves its clock pin up the tree by one net of the
# same polarity, if that leaves its earliest register within twice the
# tolerance; one reaching past it early gets buffers at its clock pin, three
# at most, while its latest register stays within the tolerance. Only these
# few gates change, and hold is repaired after this on the new clock.
proc align_gate_extremes {tolerance} {
  set block [ord::get_db_block]
  lassign [tree_walk [[$block findBTerm clk] getNet]] clock_pins clock_gates
  set mean [mean_arrival $clock_pins]
  set gates {}
  foreach gate $clock_gates {
    set name [string map {\\ {}} $gate]
    if {![string match u_clk_sw* $name] && ![regexp {\.u_gate_capture\.} $name]} {
      lappend gates $gate
    }
  }
  set moved 0
  set delayed 0
  foreach gate_name $gates {
    set gate [$block findInst $gate_name]
    set name [string map {\\ {}} $gate_name]
    set registers [tree_registers [[$gate findITerm GCLK] getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    set arrivals [lmap pin $registers {pin_arrival $pin}]
    set early [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
    set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    set clock_pin [$gate findITerm CLK]
    if {$late > $tolerance} {
      set net [$clock_pin getNet]
      set parent [parent_net $net]
      # the library's fanout limit of 8 holds on clock nets too
      if {$parent eq "NULL" || [llength [$parent getITerms]] > 8} {
        continue
      }
      set driver [net_driver $parent]
      set driver_pin "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
      set gain [expr {[pin_arrival $name/CLK] - [pin_arrival $driver_pin]}]
      if {$early - $gain < -2 * $tolerance} {
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $parent
      foreach changed [list $net $parent] {
        if {[$changed getWire] ne "NULL"} {
          odb::dbWire_destroy [$changed getWire]
        }
      }
      incr moved
      utl::info FLW 995 [format "ECO: %s registers %+.3f to %+.3f ns off the mean, clock pin moved up %.3f ns" \
        $name $early $late $gain]
    } elseif {$early < -$tolerance} {
      set added 0
      while {$early < -$tolerance && $added < 3} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/CLK] \
          -buffer_name gate_delay -net_name gate_delay]
        set step [expr {[pin_arrival [string map {\\ {}} [$buffer getName]]/X] - [pin_arrival [string map {\\ {}} [$buffer getName]]/A]}]
        incr added
        set arrivals [lmap pin $registers {pin_arrival $pin}]
        set early [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
        set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
        if {$late + $step > $tolerance} {
          break
        }
      }
      incr delayed $added
      utl::info FLW 996 [format "ECO: %s %d buffers, registers now %+.3f to %+.3f ns off the mean" \
        $name $added $early $late]
    }
  }
  utl::info FLW 997 [format "ECO: clock mean %.3f ns, %d gates moved up, %d buffers at early gates" $mean $moved $delayed]
}
