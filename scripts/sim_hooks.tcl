# ------------------------------------------------------------------------------
# sim_hooks.tcl : solver output forces and a memory fault for a netlist
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

set netlist [need_env CHECK_NETLIST]
set folder  [need_env HOOK_DIR]
set block   [read_netlist $netlist mullein_hil]

# Escaped wires as the netlist declares them, so each force names the
# wire in the same form.
set escaped [dict create]
set fd [open $netlist]
while {[gets $fd line] >= 0} {
  if {[regexp {^\s*wire\s+\\(\S+)\s*;} $line -> name]} {
    dict set escaped $name 1
  }
}
close $fd

proc reference {name} {
  if {[dict exists $::escaped $name] || ![regexp {^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$} $name]} {
    return "dut.\\$name "
  }
  return "dut.$name"
}

# ------------------------------------------------------------------ forces
# The solver's outputs are the data inputs of the clamps.

set forced {}
foreach inst [$block getInsts] {
  if {[is_clamp_cell $inst]} {
    set net [clamp_data_net $inst]
    if {$net eq "NULL"} {
      error "clamp [plain_name $inst] has no data input from the solver"
    }
    dict set forced [plain_name $net] 1
  }
}
if {[dict size $forced] == 0} {
  error "no clamp found in $netlist"
}
file mkdir $folder
set fd [open $folder/solver_forces.svh w]
puts $fd "// Written by scripts/sim_hooks.tcl from [file tail $netlist]"
foreach name [lsort -dictionary [dict keys $forced]] {
  puts $fd "force [reference $name] = 1'bx;"
}
close $fd

# ------------------------------------------------------------------ memory fault
# One stored bit of lane 2's bank is held at 1.

set bank ""
foreach inst [$block getInsts] {
  if {[regexp {^u_solver\.g_lane\[2\]\..*u_mem$} [plain_name $inst]]} {
    set bank [plain_name $inst]
  }
}
if {$bank eq ""} {
  error "no bank macro of lane 2 in $netlist"
}
set fd [open $folder/memory_fault.svh w]
puts $fd "// Written by scripts/sim_hooks.tcl from [file tail $netlist]"
puts $fd "`define FAULT_MEMORY dut.\\$bank .i_SRAM_1P_behavioral_bm_bist.memory"
close $fd
puts "hooks: [dict size $forced] solver outputs, fault in $bank"
exit 0
