# ------------------------------------------------------------------------------
# chain_lengths.tcl : scan chain lengths of a netlist for the shift bench
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

run_check "SCAN CHAINS" {

set block  [read_netlist [need_env CHECK_NETLIST] mullein_hil]
set output [need_env CHAIN_INCLUDE]
set count  [scan_port_count $block]
puts [format "%-34s %-28s %-26s %s" target measured limit verdict]
report_target "scan inputs" $count 12 [expr {$count == 12}]

set lengths {}
set inverts {}
set chained 0
for {set index 0} {$index < $count} {incr index} {
  set chain [trace_chain $block $index]
  set problem [dict get $chain error]
  set length [llength [dict get $chain flops]]
  report_target "chain $index traced" [expr {$problem eq "" ? "$length flops" : "broken"}] "scan_in to scan_out" \
    [expr {$problem eq ""}]
  if {$problem ne ""} {
    report_note $problem
  }
  lappend lengths $length
  lappend inverts [dict get $chain parity]
  incr chained $length
}

# Every flop must be shifted, or the flush says nothing about it. Spare
# flops (spare_*) are placed after the chains are stitched and never shifted.
set flops 0
set spares 0
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [regexp {^spare_} [plain_name $inst]]} {
    incr spares
  } else {
    incr flops [is_flop $inst]
  }
}
if {$spares > 0} {
  report_note "spare flops, not on a chain: $spares"
}
report_target "flops on no chain" [expr {$flops - $chained}] 0 [expr {$flops == $chained}]

file mkdir [file dirname $output]
set fd [open $output w]
puts $fd "// Written by scripts/chain_lengths.tcl from [file tail $::env(CHECK_NETLIST)]"
puts $fd "localparam int CHAIN_LENGTH \[12\] = '{[join $lengths {, }]};"
puts $fd "localparam bit CHAIN_INVERTS \[12\] = '{[join $inverts {, }]};"
close $fd

}
