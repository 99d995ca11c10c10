# ------------------------------------------------------------------------------
# cts_repair.tcl : port budgets on the built tree, then repair
# ------------------------------------------------------------------------------

# The constraints are read again with the tree in place, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(TILE_SDC)
source [file join [file dirname [info script]] test_enable.tcl]
estimate_parasitics -placement

# ------------------------------------------------------------------ gated branches
# The tree builder balances gated branches against the ungated registers
# coarsely: in run g11 the registers behind single gates spread from 0.32
# ns before to 0.43 ns after the clock's mean arrival, which broke the port
# register skew, and hub input registers clocked late took hold cells into
# their setup-critical input paths (run g10). Every register gate is
# brought towards its clock's mean once the branches are read on a global
# route, below. A second alignment on the extraction of the routed tile
# (run g14) broke SRAM input holds and was left out.

source [file join [file dirname [info script]] gate_balance.tcl]

# ------------------------------------------------------------------ branches on global routes
# The builder balances on placement estimates. Once routed, the always-on
# leaves in the crowded north band read later than priced, while the
# solver's distribution on the upper layers holds: in layout k3 the
# always-on registers stood 0.12 ns after the solver's at global route,
# and 0.05 ns further after them on the routed extraction. The balance
# is therefore read again here on a global route of the whole tile. The
# solver branch, the only branch with a single root, gets buffers at its
# gate's clock pin, one at a time and read again each time, while it
# leads the always-on registers by more than 0.03 ns, four at most. A
# buffer moves it about 0.1 ns at the slow corner. Sign-off's slow
# extraction then reads the solver 0.045 ns later against the always-on
# registers than the global route (layout k4: 0.03 ns after them), and
# the ECO corrects a solver branch only when it leads. Register gates are
# then brought to their clock's mean on the same global route. The route
# stage routes everything anew.

proc branch_means {} {
  set solver {}
  set always_on {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} [get_full_name [$pin instance]]]]
    if {[in_solver_group $inst]} {
      lappend solver $time
    } else {
      lappend always_on $time
    }
  }
  set aclk [dict values [dict get [::clock_arrival::sinks aclk] slow]]
  return [lmap times [list $solver $always_on $aclk] {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

proc solver_lead {label} {
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  lassign [branch_means] solver always_on aclk
  utl::info FLW 977 [format "%s, global route, slow corner: clk solver %.3f ns, always-on %.3f ns, aclk %.3f ns" \
    $label $solver $always_on $aclk]
  return [expr {$always_on - $solver}]
}

set solver_gate [plain_name $::solver_gate]
set added 0
set lead [solver_lead "tree"]
while {$lead > 0.03 && $added < 4} {
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $solver_gate/CLK] \
    -buffer_name clk_solver_delay -net_name clk_solver_delay
  incr added
  set lead [solver_lead "$added buffers at the solver gate"]
}
set gates [register_gates]
align_gates $gates 0.04
report_gate_offsets $gates

source [file join [file dirname [info script]] hub_clock.tcl]
delay_early_hub_registers 0.06
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------ repair
# Slew and load are repaired with a margin first, because long nets on
# placement parasitics read lighter than they route.
puts "timing after the tree, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_design_helper
repair_timing_helper

source [file join [file dirname [info script]] reset_path.tcl]
repair_reset_path 0.45 {estimate_parasitics -placement}

# ------------------------------------------------------------------ port buffers
# Every port that switches needs a buffer of its own. Scan inputs are
# stitched after the stock port buffering and repair takes buffers out at
# outputs, so a buffer goes in wherever a port still meets logic.

set buffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk aclk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set buffer [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]
    if {!$buffer && ([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
    incr buffered
  }
}
utl::info FLW 971 "$buffered ports got a buffer"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "timing after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
