# ==============================================================================
# mullein_hil_clocks.sdc
# Clocks, uncertainty and derates of every mode
# ==============================================================================

# ---------------------------------------------------------------- core clock
create_clock -name clk -period $clk_period [get_ports clk]

# ---------------------------------------------------------------- register port clock
# The chip divides clk by two ahead of the tile, so every aclk rising edge meets
# a clk rising edge at the pins. Both clocks are timed together, without groups.
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]

# ---------------------------------------------------------------- margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
