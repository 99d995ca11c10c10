# ------------------------------------------------------------------------------
# check_lib.tcl : layout reading, results and scan chain tracing
# ------------------------------------------------------------------------------

set ::check_failures 0
set ::check_targets  0

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc read_views {} {
  set platform [need_env FLOW_HOME]/platforms/ihp-sg13g2/lef
  set sram [need_env PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  read_lef [need_file $platform/sg13g2_tech.lef]
  read_lef [need_file $platform/sg13g2_stdcell.lef]
  foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef [need_file $sram/$macro.lef]
  }
}

proc read_layout {path} {
  read_views
  read_def [need_file $path]
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$path holds no placed design"
  }
  return $block
}

proc read_netlist {path top} {
  read_views
  read_verilog [need_file $path]
  link_design $top
  return [ord::get_db_block]
}

# One line a target: name, measured value, limit, verdict.
proc report_target {name measured limit pass} {
  incr ::check_targets
  if {$pass} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr ::check_failures
  }
  puts [format "%-34s %-28s %-26s %s" $name $measured $limit $verdict]
  return $pass
}

proc report_note {text} {
  puts "  $text"
}

proc finish_check {title} {
  if {$::check_targets == 0} {
    puts "$title FAIL (no target was measured)"
    exit 1
  }
  if {$::check_failures > 0} {
    puts "$title FAIL ($::check_failures of $::check_targets targets missed)"
    exit 1
  }
  puts "$title PASS ($::check_targets targets)"
  exit 0
}

# Any error inside the body is a failed check, never a pass.
proc run_check {title body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "ERROR: $message"
    puts "$title FAIL (the check could not run)"
    exit 2
  }
  finish_check $title
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_solver_name {name} {
  return [regexp {^u_solver[./]} $name]
}

# Spare cells are placed, tied and left out of the chains on purpose, and
# the spares record holds them to their own rules.
proc is_spare_name {name} {
  return [string match spare_* $name]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside_box {x y box} {
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "input" && [$iterm isInputSignal]} {
      lappend pins $iterm
    } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# ------------------------------------------------------------------ cell kinds

proc is_buffer_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate|clkbuf)} [master_name $inst]]
}

proc is_inverter_cell {inst} {
  return [regexp {^sg13g2_(inv|clkinv)} [master_name $inst]]
}

proc is_clock_gate_cell {inst} {
  return [regexp {^sg13g2_s?lgcp} [master_name $inst]]
}

# Any drive of the AND2 counts here, so a resized clamp is still found and
# the isolation check can report its master.
proc is_clamp_cell {inst} {
  return [expr {[regexp {^sg13g2_and2_\d+$} [master_name $inst]] && [regexp {^u_iso[./]} [plain_name $inst]]}]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Liberty may not be loaded, so a flop is also known by its pins.
proc is_flop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_clock_gate_cell $inst]} {
    return 0
  }
  if {[$master isSequential]} {
    return 1
  }
  return [expr {[$master findMTerm CLK] ne "NULL" && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")}]
}

# ------------------------------------------------------------------ clock gates

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The input port behind a pin, through buffers and inverters, with an
# inverted port written as ~name.
proc enable_source {iterm} {
  set net [$iterm getNet]
  set parity 0
  for {set steps 0} {$net ne "NULL" && $steps < 64} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$parity ? "~" : ""}][plain_name $bterm]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    set cell [$driver getInst]
    if {![is_buffer_cell $cell] && ![is_inverter_cell $cell]} {
      return "cell [plain_name $cell]"
    }
    set parity [expr {$parity ^ [is_inverter_cell $cell]}]
    set net [[lindex [signal_pins $cell input] 0] getNet]
  }
  return undriven
}

# Clock pins behind a gate output, through the buffers and inverters of
# its subtree: {flops gates others}.
proc clock_loads {net} {
  set flops {}
  set gates {}
  set others {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[is_clock_gate_cell $cell] && $pin eq "CLK"} {
        lappend gates $cell
      } elseif {[is_flop $cell] && $pin eq "CLK"} {
        lappend flops $cell
      } elseif {[is_buffer_cell $cell] || [is_inverter_cell $cell]} {
        foreach output [signal_pins $cell output] {
          lappend pending [$output getNet]
        }
      } else {
        lappend others "[plain_name $cell]/$pin"
      }
    }
    foreach bterm [$current getBTerms] {
      lappend others "port [plain_name $bterm]"
    }
  }
  return [list $flops $gates $others]
}

# Every sg13g2_slgcp_1 but the solver clock gate u_clk_sw, sorted by name,
# so that a gate keeps its index in every run on one netlist.
proc register_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[master_name $inst] eq "sg13g2_slgcp_1" && ![regexp {^u_clk_sw\.} [plain_name $inst]]} {
      lappend gates [list [plain_name $inst] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $gates] {lindex $entry 1}]
}

# ------------------------------------------------------------------ netlist text
# Netlist copies are edited in their text, so that everything but the
# edited pins stays as the layout tool wrote it.

proc read_text {path} {
  set fd [open [need_file $path]]
  set text [read $fd]
  close $fd
  return $text
}

# Where each cell instance's pin list starts, by plain name
proc instance_starts {text} {
  set starts [dict create]
  foreach {whole instance} [regexp -all -indices -inline {\n\s*sg13g2_\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    dict set starts [string trimleft [string range $text {*}$instance] \\] [lindex $whole 1]
  }
  return $starts
}

# First and last index of the net on one pin of an instance
proc pin_span {text starts name pin} {
  if {![dict exists $starts $name]} {
    error "no instance $name in the netlist"
  }
  set start [dict get $starts $name]
  set end [string first ");" $text $start]
  if {![regexp -indices "\\.$pin\\((\[^)\]*)\\)" [string range $text $start $end] -> net]} {
    error "no $pin connection on $name"
  }
  set first [expr {$start + [lindex $net 0]}]
  set last  [expr {$start + [lindex $net 1]}]
  while {$first <= $last && [string is space [string index $text $first]]} {
    incr first
  }
  while {$last >= $first && [string is space [string index $text $last]]} {
    incr last -1
  }
  if {$first > $last} {
    error "$pin of $name is open"
  }
  return [list $first $last]
}

# Each edit is {first last replacement}, none overlapping another. An
# edit with last = first - 1 inserts.
proc apply_edits {text edits} {
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last replacement
    set text [string range $text 0 [expr {$first - 1}]]$replacement[string range $text [expr {$last + 1}] end]
  }
  return $text
}

# ------------------------------------------------------------------ tracing

# The port or clock gate behind a pin, through buffers and inverters. A
# clock gate is passed through its clock input, so a gated flop reports
# the port that feeds the gate.
proc source_port {iterm} {
  set net [$iterm getNet]
  set steps 0
  while {$net ne "NULL" && $steps < 64} {
    incr steps
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [plain_name $bterm]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    if {[is_clock_gate_cell $cell]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer_cell $cell] || [is_inverter_cell $cell]} {
      set net [[lindex [signal_pins $cell input] 0] getNet]
    } else {
      return "cell:[master_name $cell]"
    }
  }
  return none
}

# Scan data reached from a net: scan inputs of scan flops and scan_out
# ports, through buffers, inverters and the isolation clamps. Each entry
# is {kind object parity}.
proc scan_targets {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] current parity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [plain_name $bterm]]} {
        lappend found [list port [plain_name $bterm] $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[is_scan_flop $cell]} {
        if {$pin eq "SCD"} {
          lappend found [list flop $cell $parity]
        }
        continue
      }
      # A clamp passes the chain on its data input, whichever AND2 pin that is
      set through [expr {[is_buffer_cell $cell] || [is_inverter_cell $cell] ||
                         ([is_clamp_cell $cell] && [clamp_data_net $cell] eq $current)}]
      if {!$through} {
        continue
      }
      set next_parity [expr {$parity ^ [is_inverter_cell $cell]}]
      foreach output [signal_pins $cell output] {
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next_parity]
        }
      }
    }
  }
  return $found
}

# Follows scan_in[index] flop by flop to its scan_out. Returns a dict
# with flops, the inversions from scan_in to each flop's SCD (parities),
# parity, end and error; error is empty for a whole chain.
proc trace_chain {block index} {
  set result [dict create flops {} parities {} parity 0 end none error ""]
  set bterm [find_port $block "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    dict set result error "scan_in\[$index\] is missing or unconnected"
    return $result
  }
  set net [$bterm getNet]
  set parity 0
  set visited {}
  while 1 {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      set names [lmap target $targets {
        expr {[lindex $target 0] eq "flop" ? [plain_name [lindex $target 1]] : [lindex $target 1]}
      }]
      dict set result error "after [llength [dict get $result flops]] flops the chain reaches [llength $targets] scan inputs or outputs ([lrange $names 0 3])"
      return $result
    }
    lassign [lindex $targets 0] kind object step_parity
    set parity [expr {$parity ^ $step_parity}]
    if {$kind eq "port"} {
      dict set result end $object
      dict set result parity $parity
      if {$object ne "scan_out\[$index\]"} {
        dict set result error "the chain from scan_in\[$index\] ends at $object"
      }
      return $result
    }
    if {[dict exists $visited $object]} {
      dict set result error "the chain loops at [plain_name $object]"
      return $result
    }
    dict set visited $object 1
    dict lappend result flops $object
    dict lappend result parities $parity
    set output [$object findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      dict set result error "[plain_name $object] has no connected Q"
      return $result
    }
    set net [$output getNet]
  }
}

proc find_port {block name} {
  foreach bterm [$block getBTerms] {
    if {[plain_name $bterm] eq $name} {
      return $bterm
    }
  }
  return NULL
}

proc inst_named {block name} {
  foreach inst [$block getInsts] {
    if {[plain_name $inst] eq $name} {
      return $inst
    }
  }
  error "no instance named $name"
}

proc scan_port_count {block} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [plain_name $bterm]]} {
      incr count
    }
  }
  return $count
}

# The AND2 inputs of a clamp may be swapped by the tools, so its data input
# is found by tracing each input back through buffers and inverters to a
# cell of the solver.
proc clamp_data_net {clamp} {
  foreach pin {A B} {
    set net [[$clamp findITerm $pin] getNet]
    set trace $net
    for {set depth 0} {$depth < 64 && $trace ne "NULL"} {incr depth} {
      set driver NULL
      foreach iterm [$trace getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      # Before scan stitching the solver's scan outputs are tie cells
      if {[is_solver_name [plain_name $driver]] || [regexp {^sg13g2_tie} [master_name $driver]]} {
        return $net
      }
      if {![is_buffer_cell $driver] && ![is_inverter_cell $driver]} {
        break
      }
      set trace [[lindex [signal_pins $driver input] 0] getNet]
    }
  }
  return NULL
}

# Sign-off writes its SPEF with a slash divider, and the flat names of the
# layout hold dots, so the divider is set for the read only. Inputs that
# reach no cell and open outputs (of spare cells, and of the taps that
# release 1.4.1's change leaves) have no wire to annotate, and only they
# may be missing. Returns an empty string, or what went wrong.
proc read_signoff_spef {block spef} {
  if {[catch {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  } message]} {
    return "cannot read $spef: $message"
  }
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    return "unparsed annotation report: [string trim $annotation]"
  }
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[regexp {^(.+)/([^/]+)$} $name -> instance pin]} {
      set inst [$block findInst [string map {\\ {}} $instance]]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] eq "NULL"} {
        continue
      }
    }
    set bterm [find_port $block $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] > 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0 || $partial > 0} {
    return "nets without parasitics in $spef: [llength $missing] whole ([lrange $missing 0 4]), $partial partial"
  }
  return ""
}
