# ------------------------------------------------------------------------------
# timing_record.tcl : worst paths, clock insertion and port skew
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

proc fail {message} {
  puts "TIMING RECORD FAIL: $message"
  exit 1
}

proc ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
}

proc instance_of {pin_name} {
  regexp {^(.*)/[^/]+$} $pin_name -> name
  return [expr {[info exists name] ? $name : ""}]
}

proc sram_kind {cell} {
  switch -glob $cell {
    RM_IHPSG13_2P_512x32* {return "trace buffer"}
    RM_IHPSG13_1P_256x16* {return "coefficient bank"}
  }
  return ""
}

proc interface_of {port} {
  switch -glob $port {
    hub_*    {return "hub port budget"}
    ring_*   {return "ring budget"}
    s_axi_*  {return "register port budget"}
    scan_*   {return "scan port budget"}
  }
  return "budget of $port"
}

# A section with no row means that the timer found nothing to report, which
# is never taken as a clean result.
proc emit_section {title header rows} {
  if {[llength $rows] == 0} {
    fail "section '$title' is empty"
  }
  lappend ::report "" $title [string repeat - [string length $title]] $header
  foreach row $rows {
    lappend ::report $row
  }
}

set report {}
set failures {}

# ------------------------------------------------------------------ inputs

if {[catch {
  set corner [need_env RECORD_CORNER]
  set mode   [need_env RECORD_MODE]
  set def    [need_file [need_env RECORD_DEF]]
  set spef   [need_file [need_env RECORD_SPEF]]
  set sdc    [need_file [need_env RECORD_SDC]]
  set out    [need_env RECORD_OUT]
  set libs   [lmap lib [need_env RECORD_LIBS] {need_file $lib}]
} message]} {
  fail $message
}
if {$corner ni {slow fast}} {
  fail "RECORD_CORNER must be slow or fast, not $corner"
}
file delete $out

# ------------------------------------------------------------------ design

if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
  read_views
  read_def $def
} message]} {
  fail "cannot read the layout: $message"
}

set block [ord::get_db_block]
set problem [read_signoff_spef $block $spef]
if {$problem ne ""} {
  fail $problem
}

# The port budgets count from the mean clock arrival, so the tree is marked
# as built before the constraints are read.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
if {[llength [all_clocks]] == 0} {
  fail "$sdc defines no clock"
}

# Sign-off's shift mode holds scan_en at 1, so no mode times its
# transitions. The scan_en session reads the shift constraints, frees the
# port and gives it the budget of the scan ports, half the shift period
# at most and 0 at least from the clk mean. RECORD_SCAN_EN_SHARE changes
# the half for the record's bad input.
if {$mode eq "scan_en"} {
  set scan_en_share [expr {[info exists ::env(RECORD_SCAN_EN_SHARE)] ? $::env(RECORD_SCAN_EN_SHARE) : 0.5}]
  if {[catch {
    set shift_period [get_property [get_clocks clk] period]
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -max [expr {$scan_en_share * $shift_period}] [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  } message]} {
    fail "cannot free scan_en in $sdc: $message"
  }
}

lappend report "mode $mode, corner $corner" "layout $def" "parasitics $spef" "constraints $sdc" \
  "liberty [join [lmap lib $libs {file tail $lib}] {, }]"
if {$mode eq "scan_en"} {
  lappend report [format "scan_en free, input delay %.3f ns max and 0 min from the clk mean, period %.3f ns" \
    [expr {$scan_en_share * $shift_period}] $shift_period]
}

# ------------------------------------------------------------------ solver branch
# Register clock pins behind the solver clock gate, found by walking the
# gated clock through the tree's buffers and inverters and through the
# register clock gates of the solver domain (before run so10 the walk
# stopped at those gates, so their registers counted as always-on).

set gates {}
foreach inst [$block getInsts] {
  if {[string match "u_clk_sw*" [plain_name $inst]] && [is_clock_gate_cell $inst]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  fail "expected one clock gate under u_clk_sw, found [llength $gates]"
}
set gate [lindex $gates 0]
set gate_name [plain_name $gate]

set gated_sinks {}
set pending [list [[$gate findITerm GCLK] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {[is_buffer_cell $cell] || [is_inverter_cell $cell]} {
      foreach output [signal_pins $cell output] {
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[is_clock_gate_cell $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      # the gate itself is clocked behind u_clk_sw as well
      dict set gated_sinks [plain_name $cell] 1
      set gated_clock [[$cell findITerm GCLK] getNet]
      if {$gated_clock ne "NULL"} {
        lappend pending $gated_clock
      }
    } else {
      dict set gated_sinks [plain_name $cell] 1
    }
  }
}
if {[dict size $gated_sinks] == 0} {
  fail "no register behind $gate_name"
}

# ------------------------------------------------------------------ worst paths
# Everything is copied out of the path ends at once, because a later query
# of the timer can free them.

proc path_rows {side} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end is_path_delay]} {
      set check "max delay"
    } elseif {[$end is_output_delay]} {
      set check "output [$end check_role]"
    } elseif {[$end is_gated_clock]} {
      set check "clock gating"
    } else {
      set check [$end check_role]
    }
    set points {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set instance [expr {[$pin is_top_level_port] ? "" : [$pin instance]}]
      lappend points [list [get_full_name $pin] [get_property $point arrival] \
        [expr {$instance eq "" ? "" : [get_full_name $instance]}] \
        [expr {$instance eq "" ? "" : [get_property $instance ref_name]}]]
    }
    lappend found [dict create slack [get_property $end slack] check $check \
      start [get_full_name [get_property $end startpoint]] end [get_full_name [get_property $end endpoint]] \
      launch [clock_name [get_property $end startpoint_clock]] capture [clock_name [get_property $end endpoint_clock]] \
      skew [$end clk_skew] margin [$end margin] points $points]
  }
  return [lrange [lsort -real -index 1 [lmap row $found {list $row [dict get $row slack]}]] 0 4]
}

proc limit_of {row} {
  upvar #0 gated_sinks gated_sinks
  set points [dict get $row points]
  set first [lindex $points 0]
  set last  [lindex $points end]
  set start_cell [lindex $first 3]
  set end_cell   [lindex $last 3]
  set inside [format "%.3f" [expr {[lindex $last 1] - [lindex $first 1]}]]
  set notes {}
  foreach point $points {
    if {[regexp {^u_iso[./]} [lindex $point 2]]} {
      lappend notes "through clamp [lindex $point 2]"
      break
    }
  }
  set start_gated [dict exists $gated_sinks [lindex $first 2]]
  set end_gated [dict exists $gated_sinks [instance_of [lindex $last 0]]]
  if {$start_gated != $end_gated && [lindex $first 2] ne "" && [lindex $last 2] ne ""} {
    lappend notes "clock skew across the solver gate [ns [dict get $row skew]] ns"
  }

  set check [dict get $row check]
  if {$check eq "max delay"} {
    set limit "reset pin bound of one clk period"
  } elseif {$check in {recovery removal}} {
    set limit "reset $check through the reset tree, $inside ns from [instance_of [lindex $first 0]]"
  } elseif {$check eq "clock gating"} {
    set limit "enable of the clock gate [instance_of [lindex $last 0]]"
  } elseif {[sram_kind $start_cell] ne ""} {
    set clock_pin [regsub {/([AB])_DOUT.*$} [lindex $first 0] {/\1_CLK}]
    set launch [get_property [get_pins $clock_pin] arrival_max_rise]
    set limit [format "%s read access %.3f ns" [sram_kind $start_cell] [expr {[lindex $first 1] - $launch}]]
  } elseif {[sram_kind $end_cell] ne ""} {
    set pin [lindex [split [lindex $last 0] /] end]
    set limit [format "%s %s time %.3f ns at %s" [sram_kind $end_cell] [dict get $row check] \
      [expr {[dict get $row margin] * 1e9}] $pin]
  } elseif {[lindex $first 2] eq "" || [lindex $last 2] eq ""} {
    set port [expr {[lindex $first 2] eq "" ? [lindex $first 0] : [lindex $last 0]}]
    if {[string match "*hold" $check]} {
      set limit "[interface_of $port] at its 0 ns minimum outside, $inside ns inside"
    } else {
      set limit "[interface_of $port], $inside ns inside"
    }
  } else {
    set largest 0.0
    set largest_cell ""
    for {set index 1} {$index < [llength $points]} {incr index} {
      set step [expr {[lindex $points $index 1] - [lindex $points $index-1 1]}]
      if {$step > $largest} {
        set largest $step
        set largest_cell [lindex $points $index 3]
      }
    }
    set cells [llength [lsort -unique [lmap point $points {lindex $point 2}]]]
    set limit [format "register logic, %d cells in %s ns, largest step %.3f ns (%s)" $cells $inside $largest $largest_cell]
  }
  return [join [concat [list $limit] $notes] "; "]
}

# The scan_en session lists its own paths alone.
if {$mode ne "scan_en"} {
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
  set rows {}
  foreach entry [path_rows $side] {
    set row [lindex $entry 0]
    lappend rows [format "%9.3f  %-12s %-6s %-6s %s -> %s | %s" [dict get $row slack] [dict get $row check] \
      [dict get $row launch] [dict get $row capture] [dict get $row start] [dict get $row end] [limit_of $row]]
  }
  emit_section "worst $kind paths, $mode, $corner" \
    [format "%9s  %-12s %-6s %-6s %s" "slack" "check" "launch" "capture" "startpoint -> endpoint | limit"] $rows

  # ---------------------------------------------------------------- clock gate enables
  # The enable of every register clock gate, worst first. An enable that
  # starts on the other side of the solver boundary, or on the other clock,
  # is marked, because those paths cross the clamps or the strip.

  set enables {}
  foreach inst [sta::network_leaf_instances] {
    if {[get_property $inst ref_name] eq "sg13g2_slgcp_1"} {
      lappend enables [get_pins "[get_full_name $inst]/GATE"]
    }
  }
  if {[llength $enables] == 0} {
    fail "no clock gate found"
  }
  set gate_rows {}
  foreach end [find_timing_paths -path_delay $side -to $enables -group_path_count [llength $enables] \
                 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $end startpoint]]
    set gate [instance_of [get_full_name [get_property $end endpoint]]]
    set notes {}
    if {[string match "u_solver.*" $start] != [string match "u_solver.*" $gate]} {
      lappend notes "across the solver boundary"
    }
    if {[clock_name [get_property $end startpoint_clock]] ne [clock_name [get_property $end endpoint_clock]]} {
      lappend notes "from [clock_name [get_property $end startpoint_clock]]"
    }
    lappend gate_rows [list [get_property $end slack] $start $gate [join $notes ", "]]
  }
  # In shift both clocks time some enables, so a gate can end two paths:
  # each gate keeps its worst (before run so10 both were counted, and the
  # shift section read 262 of 223 gates).
  set worst_rows {}
  foreach row [lsort -real -index 0 $gate_rows] {
    if {![dict exists $worst_rows [lindex $row 2]]} {
      dict set worst_rows [lindex $row 2] $row
    }
  }
  set gate_rows [lsort -real -index 0 [dict values $worst_rows]]
  set marked [lsearch -all -inline -not -exact -index 3 $gate_rows ""]
  set shown {}
  foreach row [concat [lrange $gate_rows 0 9] $marked] {
    if {[lsearch -exact $shown $row] < 0} {
      lappend shown $row
    }
  }
  emit_section "clock gate enables, $kind, $mode, $corner: [llength $gate_rows] of [llength $enables] gates timed" \
    [format "%9s  %s" "slack" "startpoint -> gate | note"] \
    [lmap row $shown {format "%9.3f  %s -> %s | %s" {*}$row}]
}

# ------------------------------------------------------------------ clock insertion
# Each register's latency is taken midway between its early and late
# arrival, which is the reference of the port budgets. The early minimum
# and late maximum carry the 5% derates.

if {$mode eq "func"} {
  set latency {}
  set stopped 0
  set spare_flops 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    if {[sram_kind $cell] ne "" || [regexp {lgcp} $cell]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 && [string match spare_* [get_full_name $instance]]} {
      incr spare_flops
      continue
    }
    if {[llength $clocks] != 1} {
      incr stopped
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set name [get_full_name $instance]
    set branch [expr {$clock ne "clk" ? "tree" : ([dict exists $gated_sinks $name] ? "solver" : "always-on")}]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    dict lappend latency "$clock $branch" [list $name [expr {($early + $late) / 2.0}] $early $late]
  }
  if {$stopped > 0} {
    fail "$stopped register clock pins have no clock or more than one"
  }

  # The constraints put a driver before each clock pin, so the arrival at
  # the first cell of each tree is listed too. Taken off the register
  # figures, it leaves the insertion delay from the pin. An antenna diode
  # on the pin's net (release 1.2) is no load of the tree.
  set rows {}
  foreach clock {clk aclk} {
    set loads {}
    foreach iterm [[[find_port $block $clock] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $loads] != 1} {
      fail "the $clock pin drives [llength $loads] cells, not one tree"
    }
    set pin [get_pins [lindex $loads 0]]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set middle [expr {($early + $late) / 2.0}]
    lappend rows [format "%-6s %-10s %6d %8.3f %8.3f %8.3f %10.3f %10.3f" $clock "tree input" 1 $middle $middle $middle $early $late]
  }
  set means {}
  foreach key {{clk always-on} {clk solver} {aclk tree}} {
    if {![dict exists $latency $key]} {
      fail "no register on $key"
    }
    set entries [dict get $latency $key]
    set mids [lmap entry $entries {lindex $entry 1}]
    lappend rows [format "%-6s %-10s %6d %8.3f %8.3f %8.3f %10.3f %10.3f" {*}$key [llength $entries] \
      [tcl::mathfunc::min {*}$mids] [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] [tcl::mathfunc::max {*}$mids] \
      [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]] \
      [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 3}]]]
  }
  emit_section "clock insertion delay (ns), $corner" \
    [format "%-6s %-10s %6s %8s %8s %8s %10s %10s" clock branch regs min mean max "early min" "late max"] $rows
  if {$spare_flops > 0} {
    lappend report "$spare_flops spare flops with a tied clock pin are no sinks of either tree"
  }

  # Mean over every register of a clock, the reference of the port budgets
  foreach clock {clk aclk} {
    set mids {}
    dict for {key entries} $latency {
      if {[lindex $key 0] eq $clock} {
        lappend mids {*}[lmap entry $entries {lindex $entry 1}]
      }
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  }

  # ---------------------------------------------------------------- port registers
  # Registers that a timed path joins to a port, so case analysis decides
  # which scan and test inputs count.

  set free_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk aclk rst_n aresetn test_mode scan_en}} {
      lappend free_inputs $port
    }
  }
  set port_registers {}
  foreach end [find_timing_paths -from $free_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint] {
    dict set port_registers [instance_of [get_full_name [get_property $end endpoint]]] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000000] {
    dict set port_registers [instance_of [get_full_name [get_property $end startpoint]]] 1
  }

  set rows {}
  foreach clock {clk aclk} {
    set mids {}
    set farthest ""
    set distance 0.0
    dict for {key entries} $latency {
      if {[lindex $key 0] ne $clock} {
        continue
      }
      foreach entry $entries {
        if {![dict exists $port_registers [lindex $entry 0]]} {
          continue
        }
        lappend mids [lindex $entry 1]
        set gap [expr {abs([lindex $entry 1] - [dict get $means $clock])}]
        if {$gap > $distance} {
          set distance $gap
          set farthest [lindex $entry 0]
        }
      }
    }
    if {[llength $mids] == 0} {
      fail "no port register on $clock"
    }
    lappend rows [format "%-6s %6d %8.3f %8.3f %8.3f %8.3f %10.3f  %s" $clock [llength $mids] \
      [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] \
      [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}] \
      [dict get $means $clock] $distance $farthest]
  }
  emit_section "port register skew (ns), $corner" \
    [format "%-6s %6s %8s %8s %8s %8s %10s  %s" clock regs min max spread mean "from mean" farthest] $rows

  # ---------------------------------------------------------------- hub port registers
  # The capture and output flops under the hub pins are the registers that
  # a timed path joins to a hub port. Each must be clocked within the limit
  # of the clk mean, because the hub's time inside covers setup and hold at
  # once. RECORD_HUB_CLOCK_LIMIT (ns) replaces the limit for the record's
  # bad input.

  set hub_limit [expr {[info exists ::env(RECORD_HUB_CLOCK_LIMIT)] ? $::env(RECORD_HUB_CLOCK_LIMIT) : 0.1}]
  set hub_inputs  [get_ports -filter "direction == input" hub_*]
  set hub_outputs [get_ports -filter "direction == output" hub_*]
  if {[llength $hub_inputs] == 0 || [llength $hub_outputs] == 0} {
    fail "no hub input or output port found"
  }
  set hub_registers [dict create input {} output {}]
  foreach end [find_timing_paths -from $hub_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint] {
    set name [instance_of [get_full_name [get_property $end endpoint]]]
    if {$name ne ""} {
      dict lappend hub_registers input $name
    }
  }
  foreach end [find_timing_paths -to $hub_outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1000000] {
    set name [instance_of [get_full_name [get_property $end startpoint]]]
    if {$name ne ""} {
      dict lappend hub_registers output $name
    }
  }

  set clk_arrival [dict create]
  dict for {key entries} $latency {
    if {[lindex $key 0] eq "clk"} {
      foreach entry $entries {
        dict set clk_arrival [lindex $entry 0] [lindex $entry 1]
      }
    }
  }
  set clk_mean [dict get $means clk]
  set rows {}
  foreach side {input output} {
    set names [lsort -unique [dict get $hub_registers $side]]
    if {[llength $names] == 0} {
      fail "no hub $side register found"
    }
    set gaps {}
    set farthest ""
    set distance -1.0
    foreach name $names {
      if {![dict exists $clk_arrival $name]} {
        fail "hub $side register $name has no clk arrival"
      }
      set gap [expr {[dict get $clk_arrival $name] - $clk_mean}]
      lappend gaps $gap
      if {abs($gap) > $distance} {
        set distance [expr {abs($gap)}]
        set farthest $name
      }
    }
    set verdict [expr {$distance <= $hub_limit ? "within" : "MISSES"}]
    if {$distance > $hub_limit} {
      lappend failures [format "hub port register %s is %.3f ns from the clk mean at the %s corner, beyond %.3f ns" \
        $farthest $distance $corner $hub_limit]
    }
    lappend rows [format "%-8s %6d %8.3f %8.3f %10.3f %7.3f  %-7s %s" $side [llength $names] \
      [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $distance $hub_limit $verdict $farthest]
  }
  emit_section [format "hub port registers, clock arrival from the clk mean of %.3f ns, %s" $clk_mean $corner] \
    [format "%-8s %6s %8s %8s %10s %7s  %-7s %s" side regs min max "from mean" limit verdict farthest] $rows

  # ---------------------------------------------------------------- core reset data path
  # The data pins of u_rst_core's output have their own driver beside the
  # synchronizer, so every pin on the paths from it to the read data
  # register u_regs.s_axi_rdata must keep its transition under the limit at
  # the slow corner.
  if {$corner eq "slow"} {
    set reset_limit [expr {[info exists ::env(RECORD_RESET_SLEW_LIMIT)] ? $::env(RECORD_RESET_SLEW_LIMIT) : 0.6}]
    set reset_clock_pins [get_pins u_rst_core.*/CLK]
    set rdata [get_pins u_regs.s_axi_rdata*/D]
    if {[llength $reset_clock_pins] == 0 || [llength $rdata] == 0} {
      fail "no u_rst_core register or no u_regs.s_axi_rdata register"
    }
    set worst_slew 0.0
    set worst_pin ""
    set reset_paths 0
    set reset_pins [dict create]
    foreach end [find_timing_paths -from $reset_clock_pins -to $rdata -path_delay max -group_path_count 10000 \
                   -endpoint_path_count 100 -unique_paths_to_endpoint] {
      incr reset_paths
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set slew [get_property $pin slew_max]
        dict set reset_pins [get_full_name $pin] 1
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    if {$reset_paths == 0} {
      fail "no path from u_rst_core to u_regs.s_axi_rdata"
    }
    set verdict [expr {$worst_slew <= $reset_limit ? "within" : "MISSES"}]
    if {$worst_slew > $reset_limit} {
      lappend failures [format "core reset data path: %.3f ns of slew at %s, beyond %.3f ns" \
        $worst_slew $worst_pin $reset_limit]
    }
    emit_section "core reset data path, u_rst_core to u_regs.s_axi_rdata, slew (ns), $corner" \
      [format "%6s %6s %9s %7s  %-7s %s" paths pins "max slew" limit verdict pin] \
      [list [format "%6d %6d %9.3f %7.3f  %-7s %s" $reset_paths [dict size $reset_pins] $worst_slew $reset_limit \
        $verdict $worst_pin]]
  }

  # ---------------------------------------------------------------- clock crossings
  # Worst slack of the paths between the two clocks, which bounds how far
  # the chip may move one clock pin against the other.

  set rows {}
  foreach {from to} {aclk clk clk aclk} {
    set slacks {}
    foreach check {max min} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        fail "no $check path from $from to $to"
      }
      lappend slacks [get_property [lindex $ends 0] slack]
    }
    lappend rows [format "%-5s -> %-5s %9.3f %9.3f" $from $to {*}$slacks]
  }
  emit_section "clock crossings, worst slack (ns), $corner" \
    [format "%-14s %9s %9s" crossing setup hold] $rows
}

# ------------------------------------------------------------------ trace buffer test clocks
# A memory test read of port B is launched by B_BIST_CLK (clk), but the
# macro's Liberty has arcs to B_DOUT from B_CLK (aclk) alone, so the timer
# times those reads from the B_CLK pin. The difference between the two pins'
# arrivals must fit in the slack that the timer reads through B_DOUT: setup
# at the slow corner against a later test clock, hold at the fast corner
# against an earlier one. A_CLK and A_BIST_CLK both carry clk and are listed.

# RECORD_TEST_CLOCK_MARGIN (ns, default 0) asks for more slack than the
# offset, which the record's bad input uses.
if {$mode eq "func"} {
  set test_clock_margin [expr {[info exists ::env(RECORD_TEST_CLOCK_MARGIN)] ? $::env(RECORD_TEST_CLOCK_MARGIN) : 0.0}]
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set rows {}
  set trace_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_512x32*"]
  if {[llength $trace_cells] == 0} {
    fail "no trace buffer macro found"
  }
  foreach cell $trace_cells {
    set arrival {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin lib_pin_name]
      if {$port in {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}} {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
          fail "no clock arrival at [get_full_name $pin]"
        }
        dict set arrival $port [expr {($early + $late) / 2.0}]
      } elseif {[string match B_DOUT* $port]} {
        lappend outputs $pin
      }
    }
    if {[dict size $arrival] != 4 || [llength $outputs] == 0} {
      fail "clock or output pins of [get_full_name $cell] not found"
    }
    set ends [find_timing_paths -through $outputs -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                -sort_by_slack]
    if {[llength $ends] == 0} {
      fail "no $side path through the B_DOUT pins of [get_full_name $cell]"
    }
    set slack [get_property [lindex $ends 0] slack]
    set offset [expr {[dict get $arrival B_BIST_CLK] - [dict get $arrival B_CLK]}]
    set need [expr {($side eq "max" ? max(0.0, $offset) : max(0.0, -$offset)) + $test_clock_margin}]
    set verdict [expr {$slack > $need ? "fits" : "MISSES"}]
    if {$slack <= $need} {
      lappend failures "test clock offset of [get_full_name $cell] ([format %.3f $offset] ns, margin $test_clock_margin ns) exceeds its $side slack ([format %.3f $slack] ns)"
    }
    lappend rows [format "%-44s %7.3f %7.3f %7.3f %7.3f %8.3f %8.3f  %s" [get_full_name $cell] \
      [dict get $arrival A_CLK] [dict get $arrival A_BIST_CLK] [dict get $arrival B_CLK] [dict get $arrival B_BIST_CLK] \
      $offset $slack $verdict]
  }
  emit_section "trace buffer clock pins (ns), $corner: B_BIST_CLK - B_CLK against the $side slack through B_DOUT" \
    [format "%-44s %7s %7s %7s %7s %8s %8s  %s" macro A_CLK A_BIST B_CLK B_BIST offset slack verdict] $rows
}

# ------------------------------------------------------------------ scan enable
# scan_en to the SCE pin of every scan flop and every register gate, setup
# and hold at the session's corner. Each pin is counted by the port behind
# it, so a gate whose test enable is test_mode is listed and not timed.

if {$mode eq "scan_en"} {
  set sources [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL"} {
      dict set sources [plain_name $inst] [source_port $iterm]
    }
  }
  set pins [dict create flop {} gate {}]
  set counts [dict create]
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    if {![dict exists $sources $name]} {
      continue
    }
    set kind [expr {[regexp {lgcp} $cell] ? "gate" : "flop"}]
    set source [dict get $sources $name]
    dict incr counts "$kind $source"
    if {$source ne "scan_en"} {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq "SCE"} {
        dict lappend pins $kind $pin
      }
    }
  }
  set matched [tcl::mathop::+ 0 {*}[dict values $counts]]
  if {$matched == 0 || $matched != [dict size $sources]} {
    fail "the timer finds $matched of the layout's [dict size $sources] cells with an SCE pin"
  }
  emit_section "SCE pins by the port behind them, $corner" [format "%-6s %-12s %6s" kind source pins] \
    [lmap key [lsort [dict keys $counts]] {format "%-6s %-12s %6d" {*}$key [dict get $counts $key]}]

  set rows {}
  foreach kind {flop gate} {
    set targets [dict get $pins $kind]
    set label [expr {$kind eq "flop" ? "scan flop SE" : "gate SCE"}]
    if {[llength $targets] == 0} {
      if {$kind eq "flop"} {
        fail "no scan flop SCE pin is driven from scan_en"
      }
      lappend rows [format "%-13s %-6s %6d %6s %9s %8s %6s %-7s %s" $label - 0 - - - - - \
        "no register gate takes scan_en (their test enable is test_mode), so only SE pins are timed"]
      continue
    }
    foreach side {max min} check {setup hold} {
      set ends [find_timing_paths -from [get_ports scan_en] -to $targets -path_delay $side \
                  -group_path_count [llength $targets] -endpoint_path_count 1 -sort_by_slack]
      set timed [dict create]
      set negative 0
      foreach end $ends {
        dict set timed [get_full_name [get_property $end endpoint]] 1
        if {[get_property $end slack] < 0} {
          incr negative
        }
      }
      set verdict meets
      if {[dict size $timed] < [llength $targets]} {
        set verdict UNTIMED
        lappend failures "[expr {[llength $targets] - [dict size $timed]}] $label pins on scan_en have no $check path from it"
      }
      if {[llength $ends] == 0} {
        lappend rows [format "%-13s %-6s %6d %6d %9s %8s %6s %-7s %s" $label $check [llength $targets] 0 - - ">= 0" \
          $verdict -]
        continue
      }
      set worst [lindex $ends 0]
      set slack [get_property $worst slack]
      if {$slack < 0} {
        set verdict MISSES
        lappend failures [format "scan_en %s to %s pins misses by %.3f ns at %s (%d pins)" $check $label \
          [expr {-$slack}] [get_full_name [get_property $worst endpoint]] $negative]
      }
      lappend rows [format "%-13s %-6s %6d %6d %9.3f %8d %6s %-7s %s" $label $check [llength $targets] \
        [dict size $timed] $slack $negative ">= 0" $verdict [get_full_name [get_property $worst endpoint]]]
    }
  }
  emit_section "scan_en to SCE pins, shift at [format %.0f [expr {1000.0 / $shift_period}]] MHz, $corner" \
    [format "%-13s %-6s %6s %6s %9s %8s %6s %-7s %s" pins check count timed "worst" negative limit verdict \
      "worst endpoint"] $rows
}

# ------------------------------------------------------------------ report

set fd [open $out w]
puts $fd [join $report \n]
close $fd
puts [join $report \n]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "TIMING RECORD FAIL: $failure"
  }
  exit 1
}
puts "TIMING RECORD PASS: $out"
exit 0
