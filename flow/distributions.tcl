# ------------------------------------------------------------------------------
# distributions.tcl : buffer trees of scan_en, test_mode and the core reset
# ------------------------------------------------------------------------------

# Each tree is built per domain: the loads of one domain are split by
# location into leaves of six loads at most, one buffer at each leaf's
# centre, and the same again one level up until one root is left. Six
# leaves two loads free under the fanout limit of 8, which a metal-only
# change may use. Each buffer is sized by the half perimeter of its loads
# and its own place, since the leaves of gates spread along the strip
# span hundreds of microns (buf_2 there gave 1.45 ns of slew).
set ::dist_fanout 6
set ::dist_cells  {60 sg13g2_buf_2 250 sg13g2_buf_4 1200 sg13g2_buf_8 inf sg13g2_buf_16}

proc dist_block {} {
  return [ord::get_db_block]
}

proc dist_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc dist_is_solver {inst} {
  set group [$inst getGroup]
  return [expr {[string match "u_solver.*" [$inst getName]]
                || ($group ne "NULL" && [$group getName] eq "solver")}]
}

proc dist_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Recursive bisection across the longer side, in proportion to the number
# of full clusters on each side, so that most leaves are full.
proc dist_split {iterms fanout} {
  if {[llength $iterms] <= $fanout} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $iterms {
    lassign [dist_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $index $keyed] {lindex $item 2}]
  set count [llength $sorted]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set half [expr {round($count * ($groups / 2) / double($groups))}]
  return [concat [dist_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [dist_split [lrange $sorted $half end] $fanout]]
}

proc dist_mean {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [dist_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# One buffer for a cluster of loads on one net, at the given place (dbu).
# Returns the buffer's input pin.
proc dist_buffer {iterms cell name location solver} {
  set dbu [[dist_block] getDbUnitsPerMicron]
  lassign $location x y
  set result [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $iterms {dist_pin_name $iterm}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name $name]
  set inst [sta::sta_to_db_inst $result]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "buffer $name was not inserted"
  }
  if {[$inst getName] ne $name} {
    $inst rename $name
  }
  if {$solver} {
    [[dist_block] findGroup solver] addInst $inst
  }
  return [$inst findITerm A]
}

# A tree for one domain's loads of one net, with a single root. Returns the
# root's input pin, or the load itself where there is only one.
proc dist_cell {iterms location} {
  set xs [list [lindex $location 0]]
  set ys [list [lindex $location 1]]
  foreach iterm $iterms {
    lassign [dist_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [[dist_block] getDbUnitsPerMicron]}]
  foreach {reach cell} $::dist_cells {
    if {$span < $reach} {
      return $cell
    }
  }
}

proc dist_tree {iterms prefix solver {root_location {}}} {
  global dist_fanout
  set level 0
  while {[llength $iterms] > 1} {
    set clusters [dist_split $iterms $dist_fanout]
    set inputs {}
    set index 0
    foreach cluster $clusters {
      set location [dist_mean $cluster]
      if {[llength $clusters] == 1 && $root_location ne {}} {
        set location $root_location
      }
      lappend inputs [dist_buffer $cluster [dist_cell $cluster $location] [format "%s_%d_%d" $prefix $level $index] \
        $location $solver]
      incr index
    }
    set iterms $inputs
    incr level
    if {[llength $clusters] == 1} {
      break
    }
  }
  return [lindex $iterms 0]
}

proc dist_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc dist_buffer_count {prefix} {
  set count 0
  foreach inst [[dist_block] getInsts] {
    if {[string match "${prefix}_*" [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------ scan_en
# One tree in each domain below the port.

proc dist_is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc dist_is_inverter {inst} {
  return [string match "sg13g2_inv_*" [[$inst getMaster] getName]]
}

# Timing-driven placement has already buffered the big nets, with buffers
# and inverter pairs. Every repeater below the given net goes, the loads
# of the net's own polarity join it, and those of the other polarity
# share one new inverter, which is returned (or NULL).
proc dist_flatten {net name} {
  set removed 0
  set inverted {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current parity]
    foreach iterm [dist_loads $current] {
      set inst [$iterm getInst]
      set buffer [dist_is_buffer $inst]
      set inverter [dist_is_inverter $inst]
      if {$current ne $net} {
        $iterm disconnect
        if {!$buffer && !$inverter} {
          if {$parity} {
            lappend inverted $iterm
          } else {
            $iterm connect $net
          }
          continue
        }
      } elseif {!$buffer && !$inverter} {
        continue
      } else {
        $iterm disconnect
      }
      set output [[$inst findITerm [expr {$buffer ? "X" : "Y"}]] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$output ne "NULL"} {
        lappend pending $output [expr {$inverter ? !$parity : $parity}]
      }
    }
    if {$current ne $net} {
      odb::dbNet_destroy $current
    }
  }
  if {[llength $inverted] == 0} {
    return NULL
  }
  set block [dist_block]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] "${name}_inverter"]
  set output [odb::dbNet_create $block "${name}_inverted"]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $output
  lassign [dist_mean $inverted] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  foreach iterm $inverted {
    $iterm connect $output
  }
  utl::info FLW 968 "$name: $removed repeaters removed, [llength $inverted] loads of the other polarity behind one inverter"
  return $inverter
}

# The net behind the port's input buffer, if it has one, with the buffers
# below it removed.
proc port_net_of {name} {
  set bterm [[dist_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 961 "port $name drives no net"
  }
  set net [$bterm getNet]
  set loads [dist_loads $net]
  if {[llength $loads] == 1 && [dist_is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  set ::dist_inverter($name) [dist_flatten $net dist_$name]
  return $net
}

# A tree for each domain's loads of a net.
proc dist_domains {net prefix} {
  set loads(aon) {}
  set loads(solver) {}
  foreach iterm [dist_loads $net] {
    lappend loads([expr {[dist_is_solver [$iterm getInst]] ? "solver" : "aon"}]) $iterm
  }
  foreach domain {aon solver} {
    dist_tree $loads($domain) ${prefix}_$domain [expr {$domain eq "solver"}]
  }
  return [list [llength $loads(aon)] [llength $loads(solver)]]
}

# The loads of the other polarity, where there are any.
proc dist_inverted {name} {
  set inverter $::dist_inverter($name)
  if {$inverter ne "NULL"} {
    dist_domains [[$inverter findITerm Y] getNet] dist_${name}_inverted
  }
}

set scan_enable [port_net_of scan_en]
lassign [dist_domains $scan_enable dist_scan_en] always_on_count solver_count
dist_inverted scan_en
utl::info FLW 962 "scan_en: $always_on_count always-on and $solver_count solver loads, \
[dist_buffer_count dist_scan_en] buffers"

# ------------------------------------------------------------------ test_mode
# The register gates' test enables form a subtree of their own in each
# domain, so that a metal-only change can move each subtree to scan_en by
# one input pin. Each
# root stands at one of its gates, beside that gate's flops and their
# scan_en leaf nets: the solver's at the gate nearest the middle of the
# fence's north edge, close to the always-on tree, the always-on one at the
# gate nearest the always-on gates' centre. u_clk_sw keeps test_mode.
set test_mode [port_net_of test_mode]
set fence [lindex [[[dist_block] findRegion solver] getBoundaries] 0]
set fence_top [list [expr {([$fence xMin] + [$fence xMax]) / 2}] [$fence yMax]]
set gate_loads(aon) {}
set gate_loads(solver) {}
set other_loads(aon) {}
set other_loads(solver) {}
foreach iterm [dist_loads $test_mode] {
  set inst [$iterm getInst]
  set domain [expr {[dist_is_solver $inst] ? "solver" : "aon"}]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "SCE"
      && ![string match "u_clk_sw*" [$inst getName]]} {
    lappend gate_loads($domain) $iterm
  } else {
    lappend other_loads($domain) $iterm
  }
}
if {[llength $gate_loads(aon)] + [llength $gate_loads(solver)] == 0} {
  utl::error FLW 963 "test_mode reaches no register gate"
}

# The gate nearest a point, as a place for a subtree's root.
proc dist_nearest {iterms point} {
  set nearest {}
  set nearest_distance inf
  foreach iterm $iterms {
    lassign [dist_centre $iterm] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [list $x $y]
    }
  }
  return $nearest
}

# Each root takes test_mode from a tap buffer of its own beside it, so
# that the metal-only change only cuts a short local net, and the tap is
# left with an open output, as a spare.
proc dist_gate_subtree {loads domain place} {
  set root [dist_tree $loads dist_test_mode_gate_$domain [expr {$domain eq "solver"}] $place]
  set box [[$root getInst] getBBox]
  return [dist_buffer [list $root] sg13g2_buf_2 dist_test_mode_gate_${domain}_tap \
    [list [$box xMax] [$box yMin]] [expr {$domain eq "solver"}]]
}

set gate_roots {}
if {[llength $gate_loads(solver)] > 0} {
  lappend gate_roots [dist_gate_subtree $gate_loads(solver) solver [dist_nearest $gate_loads(solver) $fence_top]]
}
if {[llength $gate_loads(aon)] > 0} {
  lappend gate_roots [dist_gate_subtree $gate_loads(aon) aon [dist_nearest $gate_loads(aon) [dist_mean $gate_loads(aon)]]]
}
dist_tree [concat $other_loads(aon) $gate_roots] dist_test_mode_aon 0
dist_tree $other_loads(solver) dist_test_mode_solver 1
dist_inverted test_mode
# Repair rebuilds buffer trees as it sees fit (a gate enable leaf of the
# first layout left placement with eight loads), so the two test trees,
# whose free loads a metal-only change relies on, are held from here on.
foreach inst [[dist_block] getInsts] {
  if {[regexp {^dist_(scan_en|test_mode)_} [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm [expr {[dist_is_inverter $inst] ? "Y" : "X"}]] getNet] setDoNotTouch 1
  }
}

utl::info FLW 964 "test_mode: [llength $gate_loads(aon)] always-on and [llength $gate_loads(solver)] solver gate test \
enables, [llength $other_loads(aon)] and [llength $other_loads(solver)] other loads, \
[dist_buffer_count dist_test_mode] buffers"

# ------------------------------------------------------------------ core reset
# The reset bypass of u_rst_core drives the reset pins of the core's
# registers and some data pins (the register port's answer while the core
# is in reset). The data pins get a driver of their own beside the
# synchronizer, so their path no longer hangs on the reset's tree, and the
# reset pins a tree like the ones above.
set bypass [[dist_block] findInst u_rst_core.u_bypass]
if {$bypass eq "NULL"} {
  utl::error FLW 965 "u_rst_core.u_bypass is missing"
}
set core_reset [[$bypass findITerm X] getNet]
set ::dist_inverter(rst_core) [dist_flatten $core_reset dist_rst_core]
set reset_pins(aon) {}
set reset_pins(solver) {}
set data_pins {}
foreach iterm [dist_loads $core_reset] {
  if {[[$iterm getMTerm] getName] eq "RESET_B"} {
    lappend reset_pins([expr {[dist_is_solver [$iterm getInst]] ? "solver" : "aon"}]) $iterm
  } else {
    lappend data_pins $iterm
  }
}
set box [$bypass getBBox]
dist_tree $data_pins dist_rst_core_data 0 [list [$box xMax] [$box yMin]]
dist_inverted rst_core
foreach domain {aon solver} {
  if {[llength $reset_pins($domain)] > 0} {
    dist_tree $reset_pins($domain) dist_rst_core_$domain [expr {$domain eq "solver"}]
  }
}
# Repair would move data pins back onto the reset's tree, where they are
# equal logically (layout p14e timed the read data from there), so both
# trees are held as well.
foreach inst [[dist_block] getInsts] {
  if {[string match "dist_rst_core_*" [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm [expr {[dist_is_inverter $inst] ? "Y" : "X"}]] getNet] setDoNotTouch 1
  }
}
$core_reset setDoNotTouch 1

utl::info FLW 966 "core reset: [llength $reset_pins(aon)] always-on and [llength $reset_pins(solver)] solver reset pins, \
[llength $data_pins] data pins, [dist_buffer_count dist_rst_core] buffers"
