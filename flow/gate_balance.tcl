# ------------------------------------------------------------------------------
# gate_balance.tcl : register clock gates brought to their clock's mean
# ------------------------------------------------------------------------------

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc gated_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {pin_arrival $pin}]] / [llength $pins]}]
}

# The next net up the tree with the same polarity as the given one, or
# NULL at the clock's port or at any cell other than a buffer or inverter.
proc parent_net {net} {
  set inverted 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return NULL
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return NULL
    }
    if {!$inverted} {
      return $net
    }
  }
}

proc offset_of {entry} {
  lassign $entry gate name clock registers
  return [expr {[mean_arrival $registers] - $::gate_target($clock)}]
}

# Every register gate but u_clk_sw, with its clock
# and registers, and the mean arrival of each clock over every register
# clock pin, by the same measure (the late arrival with the derate).
proc register_gates {} {
  foreach clock {clk aclk} {
    set ::gate_target($clock) [mean_arrival [lmap pin [all_registers -clock $clock -clock_pins] {get_full_name $pin}]]
  }
  set gates {}
  foreach gate [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$gate getName]]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clk_sw* $name]} {
      continue
    }
    set clock [expr {[string match u_regs.* $name] ? "aclk" : "clk"}]
    lappend gates [list $gate $name $clock [gated_registers $gate]]
  }
  return $gates
}

# A gate whose registers are more than two tolerances late moves its clock
# pin up the tree by one net of the same polarity, once: a move adds a load
# to a net that the tree builder sized, and in a trial with moves in every
# pass (run g12) the added loads made the upper nets slower and the moves
# fed on each other. A gate whose registers are early gets one buffer a
# 0.08 ns, three at most.
proc align_gates {gates tolerance} {
  set moved 0
  set delayed 0
  foreach entry $gates {
    lassign $entry gate name clock registers
    set offset [offset_of $entry]
    set clock_pin [$gate findITerm CLK]
    if {$offset > 2 * $tolerance} {
      set parent [parent_net [$clock_pin getNet]]
      if {$parent ne "NULL"} {
        $clock_pin disconnect
        $clock_pin connect $parent
        incr moved
      }
    } elseif {$offset < -$tolerance} {
      set count [expr {min(3, max(1, round(-$offset / 0.08)))}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $name/CLK] \
          -buffer_name gate_delay -net_name gate_delay
      }
      incr delayed $count
    }
  }
  utl::info FLW 974 "[llength $gates] register gates: $moved clock pins moved up, $delayed buffers added"
}

proc report_gate_offsets {gates} {
  set offsets [lmap entry $gates {offset_of $entry}]
  utl::info FLW 976 [format "register gates from %.3f to %.3f ns off their clock's mean" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
