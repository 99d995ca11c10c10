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

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# An input pin's cells: buffers from the pin, at most one gate, and the
# registers whose D they reach.
proc input_cells {net {gates 0} {depth 0}} {
  set cells {}
  if {$depth > 6} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend cells $inst
      }
    } elseif {[is_buffer $inst] || $gates == 0} {
      set below {}
      foreach output [output_nets $inst] {
        lappend below {*}[input_cells $output [expr {$gates + ![is_buffer $inst]}] [expr {$depth + 1}]]
      }
      if {[llength $below] > 0} {
        lappend cells $inst {*}$below
      }
    }
  }
  return $cells
}

# An output pin's cells: its register and the buffers after it.
proc output_cells {net} {
  set cells {}
  for {set depth 0} {$depth < 6} {incr depth} {
    set inst [net_driver_inst $net]
    if {$inst eq "NULL"} {
      return {}
    }
    lappend cells $inst
    if {[is_register $inst]} {
      return $cells
    }
    if {![is_buffer $inst]} {
      return {}
    }
    set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
  }
  return {}
}

# Registers, and the cells between them and the pin, under each hub pin
set placed {}
set columns {}
foreach bterm [lsort -command {apply {{a b} { expr {[pin_x $a] - [pin_x $b]} }}} [$block getBTerms]] {
  set name [$bterm getName]
  if {![regexp {^hub_} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set cells [output_cells [$bterm getNet]]
  } else {
    set cells [input_cells [$bterm getNet]]
  }
  set cells [lmap inst [lsort -unique $cells] { if {[dict exists $placed [$inst getName]]} continue; set inst }]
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
