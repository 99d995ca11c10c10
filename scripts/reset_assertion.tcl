# ------------------------------------------------------------------------------
# reset_assertion.tcl : paths launched by a domain reset's assertion
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

proc fail {message} {
  puts "RESET ASSERTION FAIL: $message"
  exit 1
}

proc ns {value} {
  return [format "%.3f" $value]
}

# ------------------------------------------------------------------ inputs

if {[catch {
  set corner [need_env RESET_CORNER]
  set mode   [need_env RESET_MODE]
  set def    [need_file [need_env RESET_DEF]]
  set spef   [need_file [need_env RESET_SPEF]]
  set sdc    [need_file [need_env RESET_SDC]]
  set out    [need_env RESET_OUT]
  set libs   [lmap lib [need_env RESET_LIBS] {need_file $lib}]
} message]} {
  fail $message
}
if {$corner ni {slow fast}} {
  fail "RESET_CORNER must be slow or fast, not $corner"
}
set arcs [expr {[info exists ::env(RESET_ARCS)] ? $::env(RESET_ARCS) : 1}]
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

# OpenSTA leaves the set and clear to Q arcs out of every path unless
# told, so without this line no path below exists.
sta::set_preset_clr_arcs_enabled $arcs

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
if {[llength [all_clocks]] == 0} {
  fail "$sdc defines no clock"
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "the timer has no pin $name"
  }
  return $pin
}

# ------------------------------------------------------------------ reset trees
# Each domain reset leaves its synchronizer at u_bypass and reaches the
# set and clear pins of its registers through buffers and inverters.

proc reset_sinks {root} {
  set sinks {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer_cell $inst] || [is_inverter_cell $inst]} {
        foreach output [signal_pins $inst output] {
          if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set resets {
  core_rst_n   u_rst_core   core
  axi_rst_n    u_rst_axi    axi
  solver_rst_n u_rst_solver solver
}

# Registers on aclk, found forward from the port through the tree's
# buffers, inverters and register clock gates.
proc clock_sinks {port} {
  set found [dict create]
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lassign [clock_loads $net] flops gates
    foreach flop $flops {
      dict set found [plain_name $flop] 1
    }
    foreach gate $gates {
      lappend pending [[$gate findITerm GCLK] getNet]
    }
  }
  return $found
}

# A register whose set and clear pins are tied holds data that only a
# register with a reset selects, so its own domain's reset covers it.
proc has_reset {inst} {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && ![string match sg13g2_tie* [master_name [$driver getInst]]]} {
        return 1
      }
    }
  }
  return 0
}

set aclk_sinks [clock_sinks aclk]
if {[dict size $aclk_sinks] == 0} {
  fail "no register on aclk"
}
set unreset [dict create core {} axi {} solver {}]
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![has_reset $inst]} {
    set name [plain_name $inst]
    set domain [expr {[dict exists $aclk_sinks $name] ? "axi" : ([is_solver_name $name] ? "solver" : "core")}]
    dict lappend unreset $domain $name
  }
}

# ------------------------------------------------------------------ classes
# An end inside the launching reset's own tree is held in reset, a
# register without a reset in the same domain holds data of no meaning,
# and a synchronizer's first stage samples a crossing by design. The scan
# outputs are read only in shift. Every other end keeps running while the
# reset asserts, so its setup and hold must be met: registers on the other
# clock, registers and macros of another reset, and the other ports.

proc end_class {pin own} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    return [expr {[string match scan_out* $name] ? "scan port" : "port"}]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [plain_name $inst]
  if {[dict exists $own $name]} {
    return "own tree"
  }
  if {[regexp {^u_rst_[a-z]+\.stage_first} $name]} {
    return "synchronizer"
  }
  return ""
}

set checked {"other clock" "other reset" "port"}

set report {}
set failures {}
lappend report "mode $mode, corner $corner" "layout $def" "parasitics $spef" "constraints $sdc" \
  "liberty [join [lmap lib $libs {file tail $lib}] {, }]" \
  "set and clear arcs [expr {$arcs ? {enabled} : {disabled}}]" ""
lappend report [format "%-13s %-4s %-13s %6s %9s  %-40s %s" reset side class ends "worst ns" endpoint "through register"]

foreach {reset sync domain} $resets {
  set matches {}
  foreach inst [$block getInsts] {
    if {[string match "$sync.stage_second*" [plain_name $inst]] && [is_flop $inst]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    fail "$reset: expected one flop $sync.stage_second*, found [llength $matches]"
  }
  set launch [lindex $matches 0]
  set bypass [$block findInst $sync.u_bypass]
  if {$bypass eq "NULL" || [[$bypass findITerm X] getNet] eq "NULL"} {
    fail "$reset: no net at $sync.u_bypass/X"
  }
  set sinks [reset_sinks [[$bypass findITerm X] getNet]]
  if {[llength $sinks] == 0} {
    fail "$reset: no set or clear pin behind $sync.u_bypass"
  }
  set own [dict create]
  foreach iterm $sinks {
    dict set own [plain_name [$iterm getInst]] 1
  }
  foreach name [dict get $unreset $domain] {
    dict set own $name 1
  }
  set launch_pin [sta_pin [$launch findITerm CLK]]
  set launch_clock [get_name [lindex [get_property $launch_pin clocks] 0]]
  set through [lmap iterm $sinks {sta_pin $iterm}]
  lappend report "" "$reset: [llength $sinks] set and clear pins behind $sync.u_bypass, launched on $launch_clock,\
 [llength [dict get $unreset $domain]] registers without a reset in its domain"

  foreach side {max min} {
    set ends [find_timing_paths -from $launch_pin -through $through -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1]
    set worst [dict create]
    set count [dict create]
    foreach end $ends {
      set pin [get_property $end endpoint]
      # recovery and removal at the set and clear pins are sign-off's
      if {![$pin is_top_level_port] && [regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
        continue
      }
      set class [end_class $pin $own]
      if {$class eq ""} {
        set clock [get_property $end endpoint_clock]
        set class [expr {$clock ne "NULL" && [get_name $clock] ne $launch_clock ? "other clock" : "other reset"}]
      }
      dict incr count $class
      set slack [get_property $end slack]
      if {[dict exists $worst $class] && [lindex [dict get $worst $class] 0] <= $slack} {
        continue
      }
      set via "-"
      foreach point [get_property $end points] {
        set point_pin [get_property $point pin]
        if {![$point_pin is_top_level_port] && [regexp {/(RESET_B|SET_B)$} [get_full_name $point_pin]]} {
          set via [get_full_name [$point_pin instance]]
        }
      }
      dict set worst $class [list $slack [get_full_name $pin] $via]
    }
    # In solver_off the clamps are held and the solver's clock is stopped,
    # so the solver reset launches nothing there. The functional mode must
    # find paths for every reset.
    if {[dict size $count] == 0} {
      if {$mode eq "func"} {
        fail "$reset: no $side path through the set and clear arcs"
      }
      lappend report [format "%-13s %-4s %s" $reset $side "no path through the set and clear arcs in this mode"]
    }
    foreach class [lsort [dict keys $count]] {
      lassign [dict get $worst $class] slack endpoint via
      lappend report [format "%-13s %-4s %-13s %6d %9s  %-40s %s" $reset $side $class \
        [dict get $count $class] [ns $slack] $endpoint $via]
      if {$class in $checked && $slack < 0} {
        lappend failures "$reset $side $class: [ns $slack] ns at $endpoint"
      }
    }
  }
}

# ------------------------------------------------------------------ result

lappend report ""
if {[llength $failures] > 0} {
  lappend report "FAIL: [llength $failures] negative slacks" {*}[lmap failure $failures {string cat "  " $failure}]
} else {
  lappend report "PASS: no negative slack into another clock, another reset or a port"
}
set handle [open $out w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
if {[llength $failures] > 0} {
  fail "[llength $failures] negative slacks, see $out"
}
