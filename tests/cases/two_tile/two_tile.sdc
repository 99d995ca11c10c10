# ==============================================================================
# two_tile.sdc
# Chip constraints of the two-tile ring hop
# ==============================================================================
# Read after the caller has set clk_period.

# ---------------------------------------------------------------- clocks
# aclk is the chip's divide-by-2 of clk, rising with every other clk edge.
create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name aclk -period [expr {2 * $clk_period}] [get_ports aclk]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- margins
# The models' setup and hold arcs already hold the tile's 5% OCV, so the
# derate applies to delays only, not to checks.
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---------------------------------------------------------------- reset inputs
# rst_n and aresetn reach only the two-flop synchronizers inside each tile
# and change at any time, so they carry no input delay and stay unconstrained
# here. Their bound from the pin lies in each tile's own constraints.
