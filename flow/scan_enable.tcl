# ------------------------------------------------------------------------------
# scan_enable.tcl : gate test enables moved to scan_en, metal only
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_scan_enable.odb 6_0_scan_enable.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_violations.tcl]

set block [ord::get_db_block]
set fanout_limit 8

# ------------------------------------------------------------------ queries

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The output pin of a cell, or the driving pin of a net.
proc output_of {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Cells reached forward from a net through repeaters.
proc reached {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The root of a designed subtree is its buffer of the highest level.
proc subtree_root {prefix} {
  set root NULL
  set top -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\\d+)_\\d+\$" [$inst getName] -> level] && $level > $top} {
      set top $level
      set root $inst
    }
  }
  if {$root eq "NULL"} {
    utl::error FLW 1020 "no buffer of $prefix"
  }
  return $root
}

proc is_solver {inst} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq "solver"}]
}

# ------------------------------------------------------------------ source nets
# A subtree root takes scan_en from a leaf net of its own domain's scan_en
# tree that feeds the scan enables of flops behind one of the root's gates:
# the gate nearest the root first, and the nearest such net with a load to
# spare under the fanout limit.

proc scan_enable_source {root domain} {
  global fanout_limit
  set gates {}
  foreach iterm [reached [[output_of $root] getNet]] {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "SCE"} {
      lappend gates [list [distance $gate $root] $gate]
    }
  }
  if {[llength $gates] == 0} {
    utl::error FLW 1021 "[$root getName] reaches no register gate"
  }
  foreach item [lsort -real -index 0 $gates] {
    set gate [lindex $item 1]
    set candidates {}
    foreach clock_pin [reached [[$gate findITerm GCLK] getNet]] {
      set flop [$clock_pin getInst]
      set enable [$flop findITerm SCE]
      if {[[$clock_pin getMTerm] getName] ne "CLK" || $enable eq "NULL" || [$enable getNet] eq "NULL"} {
        continue
      }
      set net [$enable getNet]
      set driver [output_of $net]
      if {$driver eq "NULL" || ![string match "dist_scan_en_${domain}_0_*" [[$driver getInst] getName]]} {
        continue
      }
      if {[llength [loads_of $net]] + 1 > $fanout_limit} {
        continue
      }
      lappend candidates [list [distance [$driver getInst] $root] $net]
    }
    if {[llength $candidates] > 0} {
      return [list $gate [lindex [lsort -real -index 0 $candidates] 0 1]]
    }
  }
  utl::error FLW 1022 "no scan_en leaf net of the $domain domain with a free load behind the gates of [$root getName]"
}

# ------------------------------------------------------------------ change
# Each domain's gate test-enable root leaves its tap for the chosen scan_en
# net. The tap's net goes, and the scan_en net loses its wires and is
# routed again; every other wire stays.

# The change routes on the masks that the specification names for it.
set_routing_layers -signal Metal2-Metal3
global_route -start_incremental
set rerouted {}
foreach domain {aon solver} {
  set root [subtree_root dist_test_mode_gate_$domain]
  if {[is_solver $root] != ($domain eq "solver")} {
    utl::error FLW 1023 "[$root getName] is not in the $domain domain"
  }
  lassign [scan_enable_source $root $domain] gate source
  set input [$root findITerm A]
  set old [$input getNet]
  set tap [[output_of $old] getInst]
  if {[$tap getName] ne "dist_test_mode_gate_${domain}_tap" || [llength [loads_of $old]] != 1} {
    utl::error FLW 1024 "[$root getName] is not fed by its own tap alone"
  }

  # The test trees are held by dont_touch, which also refuses a new
  # connection, so the hold is lifted for the move and set again. The tap
  # keeps its input and is left with an open output, as a spare.
  foreach object [list $root $tap $source] {
    $object setDoNotTouch 0
  }
  $old setDoNotTouch 0
  $input disconnect
  $input connect $source
  lappend rerouted [$old getName] [$source getName]
  odb::dbNet_destroy $old
  foreach object [list $root $tap $source] {
    $object setDoNotTouch 1
  }
  utl::info FLW 1025 "[$root getName] ($domain): input from [$tap getName] to [$source getName], \
behind [$gate getName]; [llength [loads_of $source]] loads on it now"
  if {[$source getWire] ne "NULL"} {
    odb::dbWire_destroy [$source getWire]
  }
}
utl::info FLW 1026 "nets to route again: [lsort -unique $rerouted]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_enable.rpt
set drc_report $::env(REPORTS_DIR)/scan_enable_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1
if {[route_violations $drc_report] > 0} {
  utl::error FLW 1027 "the change ends with [route_violations $drc_report] routing violations"
}
check_antennas

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
