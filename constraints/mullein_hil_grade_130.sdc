# ==============================================================================
# mullein_hil_grade_130.sdc
# Speed grade of release 1.3: core clock 130 MHz
# ==============================================================================
# The chip's wiring outside the tile keeps its delays in nanoseconds at this
# grade, so the outside delays are fixed times and the tile takes the whole
# cut: hub 5.65 ns (73.5%), ring 3.9 ns (50.7%), register port 8.7 ns (56.5%
# of aclk). aclk stays the chip's divide-by-2 of clk (65 MHz).

set clk_period  7.692
set aclk_period [expr {2 * $clk_period}]

set hub_delay  5.65
set ring_delay 3.9
set axi_delay  8.7
