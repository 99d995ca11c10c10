# ------------------------------------------------------------------------------
# scan_stitch.tcl : twelve chains by domain, clock and place
# ------------------------------------------------------------------------------

# The hub port registers go under their pins first, so that the chains are
# stitched at their final places.
source [file join [file dirname [info script]] port_registers.tcl]

set block [ord::get_db_block]
set solver_chains 9
set longest_chain 800

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {none {}}
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock of a flop is the port or the solver's supply gate found behind
# its clock pin, through any buffers, inverters and register clock gates.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "cell"} {
      return none
    }
    set cell [$source getInst]
    if {[string match "sg13g2_*lgcp*" [[$cell getMaster] getName]]} {
      if {[string match "u_clk_sw*" [$cell getName]]} {
        return gated
      }
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    if {![is_buffer $cell]} {
      return none
    }
    set net [[single_input $cell] getNet]
  }
  return none
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------ classes

set classes {solver {} aon_clk {} aon_aclk {}}
set strays {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock  [clock_of $inst]
  set fenced [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "solver"}]
  if {$fenced && $clock eq "gated"} {
    dict lappend classes solver $inst
  } elseif {!$fenced && $clock eq "clk"} {
    dict lappend classes aon_clk $inst
  } elseif {!$fenced && $clock eq "aclk"} {
    dict lappend classes aon_aclk $inst
  } else {
    lappend strays "[$inst getName] ($clock)"
  }
}
if {[llength $strays] > 0} {
  utl::error FLW 950 "[llength $strays] flops fit no chain, such as [lrange $strays 0 4]"
}

# ------------------------------------------------------------------ order
# A class is cut into columns of equal count by x. Each column runs down
# its west half and back up its east half, in rows of 20 um that turn at
# each row, so a chain starts and ends near the north pins and neighbours
# in a chain are neighbours on the die.

proc columns {flops count} {
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set size [expr {int(ceil(double([llength $sorted]) / $count))}]
  set result {}
  for {set column 0} {$column < $count} {incr column} {
    lappend result [lrange $sorted [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
  }
  return $result
}

proc serpentine {column direction} {
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows {}
  foreach entry $column {
    dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
  }
  set order {}
  set turn 0
  foreach row [lsort -integer $direction [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {$turn} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 0]
    }
    set turn [expr {!$turn}]
  }
  return $order
}

proc down_and_up {column} {
  set half [expr {[llength $column] / 2}]
  return [concat [serpentine [lrange $column 0 [expr {$half - 1}]] -decreasing] \
                 [serpentine [lrange $column $half end] -increasing]]
}

set chains {}
foreach column [columns [dict get $classes solver] $solver_chains] {
  lappend chains [down_and_up $column]
}
foreach column [columns [dict get $classes aon_clk] 2] {
  lappend chains [down_and_up $column]
}
lappend chains [down_and_up [lindex [columns [dict get $classes aon_aclk] 1] 0]]

# ------------------------------------------------------------------ ends
# A chain never ends on a reset synchronizer, because its first stage
# would then feed a scan output.

set ordered {}
foreach chain $chains {
  set guard 0
  while {[llength $chain] > 1 && [regexp {^u_rst_} [[lindex $chain end] getName]] && $guard < [llength $chain]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    incr guard
  }
  lappend ordered $chain
}
set chains $ordered

# ------------------------------------------------------------------ stitch

proc reconnect_to {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The path to a scan output ends in a tie cell, behind buffers and, for
# the solver's chains, behind a clamp of u_iso. The pin that the tie cell
# feeds on that path is moved onto the chain's last output.
proc tie_load_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set load [list port $bterm]
  while 1 {
    lassign [driver_of $net] kind source
    if {$kind ne "cell"} {
      utl::error FLW 951 "no cell drives the path to $port"
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if {[string match "sg13g2_tie*" $master]} {
      return [list $load $cell]
    }
    if {[regexp {^u_iso\.} [$cell getName]]} {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lassign [driver_of [$iterm getNet]] tie_kind tie_source
          if {$tie_kind eq "cell" && [string match "sg13g2_tie*" [[[$tie_source getInst] getMaster] getName]]} {
            return [list [list pin $iterm] [$tie_source getInst]]
          }
        }
      }
      utl::error FLW 952 "the clamp before $port has no tied input"
    }
    if {![is_buffer $cell]} {
      utl::error FLW 953 "[$cell getName] ($master) on the path to $port is no buffer"
    }
    set load [list pin [single_input $cell]]
    set net [[single_input $cell] getNet]
  }
}

set index 0
set lengths {}
foreach chain $chains {
  if {[llength $chain] > $longest_chain} {
    utl::error FLW 954 "chain $index holds [llength $chain] flops, over $longest_chain"
  }
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    reconnect_to [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
  }

  lassign [tie_load_of "scan_out\[$index\]"] load tie
  lassign $load kind object
  if {$kind eq "port"} {
    $object disconnect
    $object connect $previous
  } else {
    reconnect_to $object $previous
  }
  set tie_net [[single_output $tie] getNet]
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
    odb::dbInst_destroy $tie
  }
  lappend lengths [llength $chain]
  incr index
}
utl::info FLW 955 "scan chains: $lengths flops"
