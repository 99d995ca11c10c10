# ------------------------------------------------------------------------------
# sim_hooks.tcl : solver output forces and memory macros of a netlist
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

set netlist [need_env CHECK_NETLIST]
set folder  [need_env HOOK_DIR]
set block   [read_layout [need_env CHECK_DEF]]

# ------------------------------------------------------------------ netlist names
# Wires, ports and cells that the netlist declares. The layout gives the
# domains, so every name written below must also be in the netlist, and a
# layout and netlist of two different runs are refused.

set wires     [dict create]
set ports     [dict create]
set instances [dict create]
set fd [open [need_file $netlist]]
while {[gets $fd line] >= 0} {
  if {[regexp {^\s*wire\s+(\\\S+|\S+)\s*;} $line -> name]} {
    dict set wires [string trimleft $name \\] [string match \\\\* $name]
  } elseif {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+)\s*;} $line -> direction range name]} {
    dict set ports $name 1
  } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]
            && $master ni {module input output inout wire assign}} {
    dict set instances [string trimleft $name \\] $master
  }
}
close $fd
if {[dict size $instances] == 0} {
  error "no cell found in $netlist"
}

set missing {}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [plain_name $inst] 1
  if {[llength [signal_pins $inst output]] > 0 && ![dict exists $instances [plain_name $inst]]} {
    lappend missing [plain_name $inst]
  }
}
set extra [lmap name [dict keys $instances] {expr {[dict exists $placed $name] ? [continue] : $name}}]
if {[llength $missing] > 0 || [llength $extra] > 0} {
  puts "FAIL [llength $missing] cells of the layout are not in the netlist (first: [lrange $missing 0 2])"
  puts "FAIL [llength $extra] cells of the netlist are not in the layout (first: [lrange $extra 0 2])"
  puts "SIM HOOKS FAIL ($netlist is not the netlist of $::env(CHECK_DEF))"
  exit 1
}

proc reference {name} {
  if {[dict exists $::wires $name]} {
    if {[dict get $::wires $name]} {
      return "dut.\\$name "
    }
    return "dut.$name"
  }
  if {[dict exists $::ports $name] || ([regexp {^(\w+)\[\d+\]$} $name -> base] && [dict exists $::ports $base])} {
    return "dut.$name"
  }
  error "net $name of the layout is not declared in $::netlist"
}

# ------------------------------------------------------------------ forces
# Every net that a cell of the solver domain drives and that a cell of
# another domain or a port reads, clamped or not. Domains are taken as the
# isolation check takes them: the solver group of the layout and every
# cell named u_solver.

proc in_solver {inst} {
  set group [$inst getGroup]
  return [expr {[is_solver_name [plain_name $inst]] || ($group ne "NULL" && [$group getName] eq "solver")}]
}

set forced [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set solver_driven 0
  set read_outside [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [in_solver [$iterm getInst]]} {
      set solver_driven 1
    } elseif {[$iterm isInputSignal] && ![in_solver [$iterm getInst]]} {
      incr read_outside
    }
  }
  if {$solver_driven && $read_outside > 0} {
    dict set forced [plain_name $net] [reference [plain_name $net]]
  }
}

set clamps 0
foreach inst [$block getInsts] {
  if {[is_clamp_cell $inst]} {
    incr clamps
    set net [clamp_data_net $inst]
    if {$net eq "NULL" || ![dict exists $forced [plain_name $net]]} {
      error "clamp [plain_name $inst] has no data input from the solver"
    }
  }
}
if {$clamps == 0} {
  error "no clamp found in the layout"
}

file mkdir $folder
set fd [open $folder/solver_forces.svh w]
puts $fd "// Written by scripts/sim_hooks.tcl from [file tail $netlist] and [file tail $::env(CHECK_DEF)]"
foreach name [lsort -dictionary [dict keys $forced]] {
  puts $fd "force [dict get $forced $name] = 1'bx;"
}
close $fd

# ------------------------------------------------------------------ memory macros
# Banks by lane and trace buffers by probe, with tasks for the planted
# faults: a stored bit written after every edge (a stuck cell), a macro
# that its test commands never reach, and a trace buffer's port B read data
# bit held at 1 (a fault that only port B reads show).

set banks  [dict create]
set traces [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  switch [master_name $inst] {
    RM_IHPSG13_1P_256x16_c2_bm_bist {
      if {![regexp {^u_solver\.g_lane\[(\d+)\]\.} $name -> index] || [dict exists $banks $index]} {
        error "bank macro $name has no lane of its own"
      }
      dict set banks $index $name
    }
    RM_IHPSG13_2P_512x32_c2_bm_bist {
      if {![regexp {^u_trace\.g_buffer\[(\d+)\]\.} $name -> index] || [dict exists $traces $index]} {
        error "trace macro $name has no buffer of its own"
      }
      dict set traces $index $name
    }
  }
}
foreach {kind table} [list bank $banks trace $traces] {
  for {set index 0} {$index < [dict size $table]} {incr index} {
    if {![dict exists $table $index]} {
      error "no $kind macro with index $index"
    }
  }
}

proc name_list {table} {
  set names {}
  for {set index 0} {$index < [dict size $table]} {incr index} {
    lappend names "  \"[dict get $table $index]\""
  }
  return "\n[join $names ",\n"]\n"
}

proc macro_reference {name} {
  return "dut.\\$name "
}

set fd [open $folder/memory_macros.svh w]
puts $fd "// Written by scripts/sim_hooks.tcl from [file tail $netlist] and [file tail $::env(CHECK_DEF)]"
puts $fd ""
puts $fd "localparam int BANK_MACROS = [dict size $banks];"
puts $fd "localparam int TRACE_MACROS = [dict size $traces];"
puts $fd "string bank_macro \[BANK_MACROS\] = '{[name_list $banks]};"
puts $fd "string trace_macro \[TRACE_MACROS\] = '{[name_list $traces]};"
puts $fd ""
puts $fd "task automatic stick_bank_bit(input int lane, input int word, input int position, input logic value);"
puts $fd "  case (lane)"
dict for {index name} $banks {
  puts $fd "    $index: [macro_reference $name].i_SRAM_1P_behavioral_bm_bist.memory\[word\]\[position\] = value;"
}
puts $fd "    default: \$fatal(1, \"no bank macro in lane %0d\", lane);"
puts $fd "  endcase"
puts $fd "endtask"
puts $fd ""
puts $fd "task automatic stick_trace_bit(input int buffer, input int word, input int position, input logic value);"
puts $fd "  case (buffer)"
dict for {index name} $traces {
  puts $fd "    $index: [macro_reference $name].i_SRAM_2P_behavioral_bm_bist.mem_arr\[word\]\[position\] = value;"
}
puts $fd "    default: \$fatal(1, \"no trace macro %0d\", buffer);"
puts $fd "  endcase"
puts $fd "endtask"
puts $fd ""
puts $fd "task automatic lose_bank_commands(input int lane);"
puts $fd "  case (lane)"
dict for {index name} $banks {
  puts $fd "    $index: force [reference "u_solver.g_lane\[$index\].u_lane.u_bank.valid_2"] = 1'b0;"
}
puts $fd "    default: \$fatal(1, \"no bank macro in lane %0d\", lane);"
puts $fd "  endcase"
puts $fd "endtask"
puts $fd ""
puts $fd "task automatic lose_trace_commands(input int buffer);"
puts $fd "  case (buffer)"
dict for {index name} $traces {
  puts $fd "    $index: begin"
  puts $fd "      force [macro_reference $name].A_BIST_MEN = 1'b0;"
  puts $fd "      force [macro_reference $name].B_BIST_MEN = 1'b0;"
  puts $fd "    end"
}
puts $fd "    default: \$fatal(1, \"no trace macro %0d\", buffer);"
puts $fd "  endcase"
puts $fd "endtask"
puts $fd ""
puts $fd "task automatic hold_trace_read_b(input int buffer);"
puts $fd "  case (buffer)"
dict for {index name} $traces {
  puts $fd "    $index: force [macro_reference $name].B_DOUT\[13\] = 1'b1;"
}
puts $fd "    default: \$fatal(1, \"no trace macro %0d\", buffer);"
puts $fd "  endcase"
puts $fd "endtask"
close $fd

puts "hooks: [dict size $forced] solver outputs read outside the solver, $clamps clamps,\
  [dict size $banks] banks, [dict size $traces] trace buffers"
exit 0
