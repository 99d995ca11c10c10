# ------------------------------------------------------------------------------
# check_spares.tcl : spare groups, their reach and test distribution headroom
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

run_check "SPARES RECORD" {

set def_file [need_env CHECK_DEF]
set liberty  [need_env FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# ------------------------------------------------------------------ limits
# A group is found by its instance names, spare_<domain>_<index>_<cell>.

set spare_reach  200.0
set fanout_limit 8
set load_limit   [expr {$fanout_limit - 1}]

# Release 1.4 builds its test distributions with six loads a leaf, two
# free; a metal-only change may use one, so its layout is read with 7.
set leaf_limit 6
if {[info exists ::env(SPARES_LEAF_LOADS)]} {
  set leaf_limit $::env(SPARES_LEAF_LOADS)
}
set test_ports   {scan_en test_mode}

set spare_mix {
  tie_a  sg13g2_tielo
  tie_b  sg13g2_tielo
  dfrbp  sg13g2_dfrbp_1
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  mux2   sg13g2_mux2_1
  inv    sg13g2_inv_2
  buf    sg13g2_buf_2
  bufx8  sg13g2_buf_8
  dly    sg13g2_dlygate4sd3_1
}

set block [read_layout $def_file]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
puts "layout: $def_file"
puts [format "%-34s %-28s %-26s %s" target measured limit verdict]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc group_name_of {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

# ------------------------------------------------------------------ regions
# The solver region is the fence. The always-on areas are cut from the
# core by the trace buffers above the fence: the north band over them,
# the south band between the clamp rows and them, and the channels
# between their columns.

foreach name {solver clamps} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "no region named $name"
  }
  set box($name) [lindex [$region getBoundaries] 0]
}
set fence  $box(solver)
set clamps $box(clamps)

set trace_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] >= [$fence yMax]} {
    set bbox [$inst getBBox]
    lappend trace_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
}
if {[llength $trace_boxes] == 0} {
  error "no macro above the fence"
}
set trace_bottom [tcl::mathfunc::min {*}[lmap item $trace_boxes {lindex $item 1}]]
set trace_top    [tcl::mathfunc::max {*}[lmap item $trace_boxes {lindex $item 3}]]

set areas [list \
  "north band" [list [$core xMin] $trace_top [$core xMax] [$core yMax]] \
  "south band" [list [$core xMin] [$clamps yMax] [$core xMax] $trace_bottom]]
set channels {}
set east_edge ""
foreach column [lsort -integer -index 0 [lmap item $trace_boxes {lrange $item 0 2}]] {
  lassign $column left - right
  if {$east_edge ne "" && $left > $east_edge} {
    lappend channels [list $east_edge $trace_bottom $left $trace_top]
  }
  set east_edge [expr {$east_edge eq "" ? $right : max($east_edge, $right)}]
}
if {[llength $channels] != 2} {
  error "expected two channels between the trace columns, found [llength $channels]"
}
lappend areas "west channel" [lindex $channels 0] "east channel" [lindex $channels 1]

proc area_of {x y} {
  foreach {name area} $::areas {
    lassign $area lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      return $name
    }
  }
  return ""
}

# ------------------------------------------------------------------ cells
# Every standard cell with a function counts, so fill, decoupling and
# antenna cells do not.

set region_cells [dict create]
set spares {}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set name [plain_name $inst]
  if {[string match spare_* $name]} {
    lappend spares $inst
    continue
  }
  lassign [centre_of $inst] x y
  set group [group_name_of $inst]
  if {$group eq "solver"} {
    set region "solver fence"
  } elseif {$group eq "clamps" || [inside_box $x $y $clamps]} {
    set region "clamp rows"
  } else {
    set region [area_of $x $y]
  }
  if {$region eq ""} {
    lappend strays $name
  } else {
    dict lappend region_cells $region [list $x $y $name]
  }
}

# ------------------------------------------------------------------ groups

set groups [dict create]
set unnamed {}
set doubled {}
foreach inst $spares {
  set name [plain_name $inst]
  if {![regexp {^(spare_(solver|aon)_\d+)_([a-z0-9_]+)$} $name -> key domain suffix]} {
    lappend unnamed $name
    continue
  }
  if {[dict exists $groups $key cells $suffix]} {
    lappend doubled $name
  }
  dict set groups $key domain $domain
  dict set groups $key cells $suffix $inst
}

set incomplete {}
set misplaced {}
set places [dict create solver {} aon {}]
set region_groups [dict create]
dict for {key group} $groups {
  set domain [dict get $group domain]
  set cells [dict get $group cells]
  set wrong {}
  foreach {suffix master} $spare_mix {
    if {![dict exists $cells $suffix]} {
      lappend wrong "no $suffix"
    } elseif {[master_name [dict get $cells $suffix]] ne $master} {
      lappend wrong "$suffix is [master_name [dict get $cells $suffix]]"
    }
  }
  foreach suffix [dict keys $cells] {
    if {![dict exists $spare_mix $suffix]} {
      lappend wrong "extra $suffix"
    }
  }
  if {[llength $wrong] > 0} {
    lappend incomplete "$key ([join $wrong {, }])"
  }

  # The distance to a group is taken to its farthest cell, so that every
  # cell of the mix is in reach. The four minima give the largest
  # Manhattan distance from any point to the group's cells.
  set sums {}
  set centre_x 0.0
  set centre_y 0.0
  foreach inst [dict values $cells] {
    lassign [centre_of $inst] x y
    set centre_x [expr {$centre_x + $x}]
    set centre_y [expr {$centre_y + $y}]
    lappend sums [list [expr {$x + $y}] [expr {$x - $y}] [expr {-$x + $y}] [expr {-$x - $y}]]
    set group_name [group_name_of $inst]
    set in_fence [expr {[inside_box $x $y $fence] || [inside_box $x $y $clamps]}]
    if {$domain eq "solver" && $group_name ne "solver"} {
      lappend misplaced "[plain_name $inst] (not in the solver group)"
    } elseif {$domain eq "aon" && ($group_name ne "" || $in_fence)} {
      lappend misplaced "[plain_name $inst] (in the fence or the clamp rows)"
    }
  }
  set minima [lmap index {0 1 2 3} {tcl::mathfunc::min {*}[lmap sum $sums {lindex $sum $index}]}]
  dict lappend places $domain [list $key {*}$minima]
  set count [dict size $cells]
  set centre_x [expr {$centre_x / $count}]
  set centre_y [expr {$centre_y / $count}]
  set region [expr {$domain eq "solver" ? "solver fence" : [area_of $centre_x $centre_y]}]
  dict lappend region_groups $region $key
}

set solver_groups [llength [dict get $places solver]]
set aon_groups    [llength [dict get $places aon]]
report_target "spare groups" "$solver_groups solver, $aon_groups always-on" ">= 1 of each" \
  [expr {$solver_groups > 0 && $aon_groups > 0}]
report_target "spares not named by group" [llength $unnamed] 0 [expr {[llength $unnamed] == 0}]
report_target "spares named twice in a group" [llength $doubled] 0 [expr {[llength $doubled] == 0}]
report_target "groups without the full mix" [llength $incomplete] 0 [expr {[llength $incomplete] == 0}]
report_target "spares outside their domain" [llength $misplaced] 0 [expr {[llength $misplaced] == 0}]
foreach {label names} [list "unnamed" $unnamed "doubled" $doubled "mix" $incomplete "domain" $misplaced] {
  foreach name [lrange $names 0 4] {
    report_note "$label: $name"
  }
}

# ------------------------------------------------------------------ reach

proc farthest_reach {cells places} {
  set worst -1.0
  set worst_cell ""
  foreach cell $cells {
    lassign $cell x y name
    set nearest inf
    foreach place $places {
      lassign $place key pp pm mp mm
      set distance [expr {max($x + $y - $pp, $x - $y - $pm, -$x + $y - $mp, -$x - $y - $mm)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  return [list $worst $worst_cell]
}

puts "reach: Manhattan distance from each cell's centre to the farthest cell of the nearest group of its domain"
report_target "cells in no region" [llength $strays] 0 [expr {[llength $strays] == 0}]
foreach name [lrange $strays 0 4] {
  report_note "no region: $name"
}
foreach region {"solver fence" "north band" "south band" "west channel" "east channel" "clamp rows"} {
  set cells [expr {[dict exists $region_cells $region] ? [dict get $region_cells $region] : {}}]
  set keys  [expr {[dict exists $region_groups $region] ? [dict get $region_groups $region] : {}}]
  set domain [expr {$region eq "solver fence" ? "solver" : "aon"}]
  if {$region ne "clamp rows"} {
    report_target "groups in the $region" [llength $keys] ">= 1" [expr {[llength $keys] > 0}]
  }
  if {[llength $cells] == 0} {
    report_target "reach in the $region" "no cell" "cells and <= $spare_reach um" 0
    continue
  }
  set own [dict get $places $domain]
  if {[llength $own] == 0} {
    report_target "reach in the $region" "no $domain group" [format "<= %.0f um" $spare_reach] 0
    continue
  }
  lassign [farthest_reach $cells $own] worst worst_cell
  set worst [um $worst]
  report_target "reach in the $region" [format "%.1f um, %d cells" $worst [llength $cells]] \
    [format "<= %.0f um" $spare_reach] [expr {$worst <= $spare_reach}]
  report_note "farthest: $worst_cell"
}

# ------------------------------------------------------------------ connections
# Inputs on a tie cell of the own group, outputs open, no scan pin or scan
# net, and no flop clock from a tree.

proc drivers_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

proc loads_of {net} {
  return [expr {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] +
                [llength [$net getBTerms]]}]
}

set untied {}
set loaded {}
set tie_strays {}
set tie_loads 0
set scanned {}
set clocked {}
set supply_misses {}
set clashes [dict create]
dict for {key group} $groups {
  set domain [dict get $group domain]
  set power  [expr {$domain eq "solver" ? "VDD_SW" : "VDD_AON"}]
  dict for {suffix inst} [dict get $group cells] {
    set name [plain_name $inst]
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" || [$master findMTerm SCE] ne "NULL"} {
      lappend scanned "$name (scan flop)"
    }

    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? $power : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
          lappend supply_misses "$name/[[$iterm getMTerm] getName]"
        }
      }
    }

    foreach iterm [signal_pins $inst input] {
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend untied "$pin (open)"
        continue
      }
      if {[$block findInst [$net getName]] ne "NULL"} {
        dict set clashes [plain_name $net] 1
      }
      set drivers [drivers_of $net]
      set tie_ok [expr {[llength $drivers] == 1 && [llength [$net getBTerms]] == 0}]
      if {$tie_ok} {
        set driver [[lindex $drivers 0] getInst]
        set tie_ok [regexp "^${key}_tie_\[a-z\]+\$" [plain_name $driver]]
      }
      if {!$tie_ok} {
        lappend untied "$pin (on [plain_name $net])"
      }
      set source [source_port $iterm]
      if {[regexp {^(scan_|test_mode)} $source]} {
        lappend scanned "$pin (from $source)"
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match "cell:sg13g2_tie*" $source]} {
        lappend clocked "$pin (from $source)"
      }
    }

    foreach iterm [signal_pins $inst output] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[string match tie_* $suffix]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![string match "${key}_*" [plain_name [$load getInst]]]} {
            lappend tie_strays "$name -> [plain_name [$load getInst]]"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend tie_strays "$name -> port"
        }
        set tie_loads [expr {max($tie_loads, [loads_of $net])}]
        continue
      }
      set others [expr {[loads_of $net] + [llength [drivers_of $net]] - 1}]
      if {$others > 0} {
        lappend loaded "$name/[[$iterm getMTerm] getName] (on [plain_name $net])"
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] in {SCD SCE}} {
          lappend scanned "$name (drives [plain_name [$load getInst]]/[[$load getMTerm] getName])"
        }
      }
    }
  }
}
report_target "spare inputs not on own group tie" [llength $untied] 0 [expr {[llength $untied] == 0}]
report_target "spare outputs with a load" [llength $loaded] 0 [expr {[llength $loaded] == 0}]
report_target "tie loads outside own group" [llength $tie_strays] 0 [expr {[llength $tie_strays] == 0}]
report_target "largest spare tie net" "$tie_loads loads" "<= $load_limit loads" \
  [expr {$tie_loads > 0 && $tie_loads <= $load_limit}]
report_target "spare scan pins or scan nets" [llength $scanned] 0 [expr {[llength $scanned] == 0}]
report_target "spare flop clocks not tied" [llength $clocked] 0 [expr {[llength $clocked] == 0}]
report_target "spare supply pins on wrong rail" [llength $supply_misses] 0 [expr {[llength $supply_misses] == 0}]

# A SPEF node of a net that shares its name with an instance is read as a
# pin of that instance, so the net's parasitics are lost.
set clashes [dict keys $clashes]
report_target "spare nets named as an instance" [llength $clashes] 0 [expr {[llength $clashes] == 0}]
foreach {label names} [list "untied" $untied "loaded" $loaded "tie" $tie_strays "scan" $scanned \
                         "clock" $clocked "supply" $supply_misses "name" $clashes] {
  foreach name [lrange $names 0 4] {
    report_note "$label: $name"
  }
}

# ------------------------------------------------------------------ test distributions
# Each distribution is walked from its port through buffers and inverters.
# A leaf net has no buffer or inverter load, and must keep one load free
# under the fanout limit so that a metal change can add a pin to it.

foreach port $test_ports {
  set bterm [find_port $block $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $port is missing or unconnected"
  }
  set pending [list [$bterm getNet]]
  set seen [dict create]
  set leaves 0
  set full {}
  set largest 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set stages 0
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || !([is_buffer_cell $cell] || [is_inverter_cell $cell])} {
        continue
      }
      incr stages
      foreach output [signal_pins $cell output] {
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$stages > 0} {
      continue
    }
    incr leaves
    set loads [loads_of $net]
    set largest [expr {max($largest, $loads)}]
    if {$loads > $leaf_limit} {
      lappend full "[plain_name $net] ($loads)"
    }
  }
  report_target "$port leaf nets over $leaf_limit loads" "[llength $full] of $leaves, largest $largest" 0 \
    [expr {$leaves > 0 && [llength $full] == 0}]
  foreach entry [lrange $full 0 4] {
    report_note "full: $entry"
  }
}

# ------------------------------------------------------------------ cost
# Area from the cell views, leakage as the state average of the typical
# Liberty.

set leakage [dict create]
set unit ""
set cell ""
set fd [open [need_file $liberty]]
while {[gets $fd line] >= 0} {
  if {[regexp {^\s*leakage_power_unit\s*:\s*"?1([pnum]W)"?} $line -> unit]} {
  } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
  } elseif {$cell ne "" && [regexp {^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)} $line -> value]} {
    dict set leakage $cell $value
  }
}
close $fd
set scale [dict get {pW 1e-3 nW 1.0 uW 1e3 mW 1e6 {} 0} $unit]
if {$scale == 0} {
  error "no leakage power unit in $liberty"
}

set area 0.0
set power 0.0
set unpriced {}
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $leakage [$master getName]]} {
    set power [expr {$power + [dict get $leakage [$master getName]] * $scale}]
  } else {
    lappend unpriced [$master getName]
  }
}
set expected [expr {[dict size $groups] * [dict size $spare_mix]}]
report_target "spare cells" [llength $spares] "[dict size $spare_mix] a group, $expected" \
  [expr {[llength $spares] > 0 && [llength $spares] == $expected}]
report_target "spare cell area" [format "%.1f um2" $area] "stated" [expr {$area > 0}]
report_target "spare leakage, typical corner" [format "%.2f nW" $power] "stated, every cell priced" \
  [expr {[llength $spares] > 0 && [llength $unpriced] == 0}]
if {[llength $unpriced] > 0} {
  report_note "no leakage for: [lsort -unique $unpriced]"
}

}
