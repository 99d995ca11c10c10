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

# Buffers and inverters of the always-on clock trees, found forward from
# the clk and aclk ports; the solver's clock gate ends the walk.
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
      if {![$iterm isInputSignal] || [dict exists $found $inst]
          || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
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

# Cells that repair or the tree builder put inside the fence belong to
# no group, so they join the solver's group here before legalization.
# Always-on clock cells dropped inside the fence are moved just north of
# it instead, because their loads are in the strip and their supply is
# VDD_AON.
proc fence_new_cells {} {
  set block [ord::get_db_block]
  set box   [solver_box]
  set group [$block findGroup solver]
  set row   [expr {round(3.78 * [$block getDbUnitsPerMicron])}]

  set moved 0
  foreach inst [always_on_clock_cells] {
    if {[$inst getGroup] eq "NULL" && [inside_box $inst $box]} {
      $inst setLocation [lindex [$inst getLocation] 0] [expr {[$box yMax] + $row}]
      incr moved
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {NONE UNPLACED FIRM LOCKED COVER}} {
      continue
    }
    if {[inside_box $inst $box]} {
      $group addInst $inst
      incr joined
    }
  }
  utl::info FLW 931 "$joined new cells joined the solver fence, $moved always-on clock cells moved out of it"
}

# Rules join every supply pin by name. The switched rail then goes by
# script to each cell of the solver group and each cell placed in the
# fence, because a rule limited to a region is not applied reliably.
proc connect_supplies {} {
  set block [ord::get_db_block]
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
