# ------------------------------------------------------------------------------
# cts_repair.tcl : port budgets on the built tree, then repair
# ------------------------------------------------------------------------------

# The constraints are read again with the tree in place, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------ aclk against clk
# The tree builder balances each clock alone, and the gated solver branch
# makes the clk tree about 1.3 ns deeper than the small aclk tree. The two
# clocks are timed together, so buffers go in at the aclk root until its
# registers see the clk registers' mean arrival.

set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
set added 0
while {$gap > 0.05 && $added < 30} {
  set root [[[ord::get_db_block] findBTerm aclk] getNet]
  insert_buffer -net [$root getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name aclk_delay -net_name aclk_delay
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
  incr added
}
utl::info FLW 970 [format "aclk root: %d buffers added, mean arrival %.3f ns before clk" $added $gap]
source $::env(TILE_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------ repair
# Slew and load are repaired with a margin first, because long nets on
# placement parasitics read lighter than they route.
puts "timing after the tree, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_design_helper
repair_timing_helper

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
