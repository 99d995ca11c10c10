# ------------------------------------------------------------------------------
# domains.tcl : fence membership and supply pins of every cell
# ------------------------------------------------------------------------------

proc solver_box {} {
  set region [[ord::get_db_block] findRegion solver]
  if {$region eq "NULL"} {
    utl::error FLW 930 "the solver region is missing"
  }
  return [lindex [$region getBoundaries] 0]
}

proc inside_box {inst box} {
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

# Buffers, inverters and register clock gates of the always-on clock
# trees, found forward from the clk and aclk ports; the solver's clock
# gate and the gates inside the fence end the walk.
proc always_on_clock_cells {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach port {clk aclk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $found $inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set gate [expr {$master eq "sg13g2_slgcp_1" && ![string match "u_clk_sw*" [$inst getName]]
                      && [$inst getGroup] eq "NULL"}]
      if {!$gate && ![regexp {^sg13g2_(buf|inv)_} $master]} {
        continue
      }
      dict set found $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc in_solver_group {inst} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq "solver"}]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# A net is fed by the solver when its driver, seen through repeaters that
# belong to no group, is a cell of the solver group.
proc fed_by_solver {net} {
  set name [$net getName]
  if {[info exists ::fed_by_solver($name)]} {
    return $::fed_by_solver($name)
  }
  set ::fed_by_solver($name) 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[in_solver_group $inst]} {
      set ::fed_by_solver($name) 1
    } elseif {[$inst getGroup] eq "NULL" && [is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set ::fed_by_solver($name) [fed_by_solver [$input getNet]]
        }
      }
    }
  }
  return $::fed_by_solver($name)
}

# A net feeds the always-on domain when a port, a clamp or any other cell
# outside the solver group reads it, seen through ungrouped repeaters.
proc feeds_always_on {net} {
  set name [$net getName]
  if {[info exists ::feeds_always_on($name)]} {
    return $::feeds_always_on($name)
  }
  set ::feeds_always_on($name) 0
  if {[llength [$net getBTerms]] > 0} {
    set ::feeds_always_on($name) 1
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[in_solver_group $inst]} {
      continue
    }
    if {[$inst getGroup] eq "NULL" && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [feeds_always_on [$output getNet]]} {
          set ::feeds_always_on($name) 1
        }
      }
    } else {
      set ::feeds_always_on($name) 1
    }
    if {$::feeds_always_on($name)} {
      break
    }
  }
  return $::feeds_always_on($name)
}

# Cells that repair or the tree builder add belong to no group, and are
# sorted here before each legalization. A cell fed by the solver joins
# the solver's group, wherever it lies, so that no always-on cell reads
# a solver output ahead of a clamp. A cell that drives always-on loads
# and lies inside the fence is moved just north of the fence and the
# clamp rows, because its supply must be VDD_AON. Any other cell inside
# the fence joins the group. Always-on clock cells are moved out first.
proc fence_new_cells {} {
  set block [ord::get_db_block]
  set box   [solver_box]
  set group [$block findGroup solver]
  set row   [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
  set floor [$box yMax]
  set clamp_region [$block findRegion clamps]
  if {$clamp_region ne "NULL"} {
    set floor [expr {max($floor, [[lindex [$clamp_region getBoundaries] 0] yMax])}]
  }
  set floor [expr {$floor + $row}]
  array unset ::fed_by_solver
  array unset ::feeds_always_on

  set clock_moved 0
  foreach inst [always_on_clock_cells] {
    if {[$inst getGroup] eq "NULL" && [inside_box $inst $box]} {
      $inst setLocation [lindex [$inst getLocation] 0] $floor
      incr clock_moved
    }
  }

  set fed 0
  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]
        || [$inst getPlacementStatus] in {NONE UNPLACED FIRM LOCKED COVER}} {
      continue
    }
    set solver_input 0
    set always_on_load 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] && [fed_by_solver $net]} {
        set solver_input 1
      }
      if {[$iterm isOutputSignal] && [feeds_always_on $net]} {
        set always_on_load 1
      }
    }
    if {$solver_input} {
      $group addInst $inst
      incr fed
    } elseif {[inside_box $inst $box]} {
      if {$always_on_load} {
        $inst setLocation [lindex [$inst getLocation] 0] $floor
        incr moved
      } else {
        $group addInst $inst
        incr joined
      }
    }
  }
  utl::info FLW 931 [format "new cells: %d fed by the solver and %d placed in the fence joined its group, %d always-on cells and %d clock cells moved out of it" \
    $fed $joined $moved $clock_moved]
}

# Rules join every supply pin by name. The switched rail then goes by
# script to each cell of the solver group and each cell placed in the
# fence, because a rule limited to a region is not applied reliably.
proc connect_supplies {} {
  set block [ord::get_db_block]

  # Spare cells are held by dont_touch, which also refuses their supply
  # pins, so the hold is lifted while the supplies are joined.
  set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  add_global_connection -net VDD_SW -inst_pattern {u_solver\..*} -pin_pattern {^VDD$} -power
  add_global_connection -net VDD_SW -inst_pattern {u_solver\..*} -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD_SW -inst_pattern {u_solver\..*} -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
  add_global_connection -net VDD_AON -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD_AON -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
  global_connect

  set switched [$block findNet VDD_SW]
  set box [solver_box]
  set solver_cells 0
  set outside_cells 0
  foreach inst [$block getInsts] {
    set inside [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "solver"}]
    if {!$inside && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
      set inside [inside_box $inst $box]
    }
    if {!$inside} {
      incr outside_cells
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm connect $switched
        $iterm setSpecial
      }
    }
    incr solver_cells
  }

  set counts {}
  foreach name {VDD_AON VDD_SW VSS} {
    set net [$block findNet $name]
    lappend counts $name [llength [$net getITerms]]
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  utl::info FLW 932 "supplies: $solver_cells cells on VDD_SW, $outside_cells on VDD_AON; pins per net: $counts"

  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    utl::error FLW 933 "$floating supply pins are on no net"
  }
}

if {[[ord::get_db_block] findNet VDD_SW] ne "NULL"} {
  fence_new_cells
  connect_supplies
}
