# ------------------------------------------------------------------------------
# port_registers.tcl : hub port registers under their pins
# ------------------------------------------------------------------------------

# At 130 MHz a hub input has about 1.2 ns inside the tile for its pin net and
# at most one gate (specification 19.1), and a hub output only its pin wire.
# Global placement left capture flops up to a few hundred microns from their
# pins (layout l2: 185 fF behind a buf_1 on hub_in_data[19], -0.04 ns), so
# every register that a hub pin reads or drives goes under its pin here,
# with the one gate between them where there is one. The detailed placer
# then legalizes them to the nearest free sites.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_register {inst} {
  return [regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Registers, and gates ahead of them, that belong under each hub pin
set placed {}
set columns {}
foreach bterm [lsort -command {apply {{a b} { expr {[pin_x $a] - [pin_x $b]} }}} [$block getBTerms]] {
  set name [$bterm getName]
  if {![regexp {^hub_} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$bterm getIoType] eq "OUTPUT"} {
      if {[$iterm isOutputSignal] && [is_register $inst]} {
        lappend cells $inst
      }
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_register $inst]} {
      lappend cells $inst
      continue
    }
    # one gate between the pin and a register
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
          lappend cells $inst [$load getInst]
        }
      }
    }
  }
  set cells [lmap inst $cells { if {[dict exists $placed [$inst getName]]} continue; set inst }]
  foreach inst $cells {
    dict set placed [$inst getName] 1
  }
  if {[llength $cells] > 0} {
    lappend columns [list [pin_x $bterm] $cells]
  }
}

# ------------------------------------------------------------------ rows
# Pins stand about 4 um apart and a scan flop is 16.8 um wide, so the cells
# of neighbouring pins take turns over the top rows of the core.

set core_top [[$block getCoreArea] yMax]
set rows {}
foreach row [$block getRows] {
  lappend rows [lindex [$row getOrigin] 1]
}
set rows [lrange [lsort -integer -decreasing -unique $rows] 0 5]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

set index 0
set moved 0
foreach column $columns {
  lassign $column x cells
  foreach inst $cells {
    set y [lindex $rows [expr {$index % [llength $rows]}]]
    set width [[$inst getMaster] getWidth]
    set left [expr {(($x - $width / 2) / $site) * $site}]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    incr index
    incr moved
  }
}
utl::info FLW 960 "port registers: $moved cells under [llength $columns] hub pins, rows from [expr {double([lindex $rows 0]) / $dbu}] um down"
