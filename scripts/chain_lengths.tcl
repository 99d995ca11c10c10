# ------------------------------------------------------------------------------
# chain_lengths.tcl : scan chain lengths of a netlist for the shift bench
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

set block  [read_netlist [need_env CHECK_NETLIST] mullein_hil]
set output [need_env CHAIN_INCLUDE]
set count  [scan_port_count $block]
if {$count != 12} {
  puts "ERROR: the netlist has $count scan inputs, not 12"
  exit 1
}

set lengths {}
set inverts {}
for {set index 0} {$index < $count} {incr index} {
  set chain [trace_chain $block $index]
  if {[dict get $chain error] ne ""} {
    puts "ERROR: chain $index: [dict get $chain error]"
    exit 1
  }
  lappend lengths [llength [dict get $chain flops]]
  lappend inverts [dict get $chain parity]
  puts "chain $index: [llength [dict get $chain flops]] flops, parity [dict get $chain parity]"
}

file mkdir [file dirname $output]
set fd [open $output w]
puts $fd "// Written by scripts/chain_lengths.tcl from [file tail $::env(CHECK_NETLIST)]"
puts $fd "localparam int CHAIN_LENGTH \[12\] = '{[join $lengths {, }]};"
puts $fd "localparam bit CHAIN_INVERTS \[12\] = '{[join $inverts {, }]};"
close $fd
exit 0
