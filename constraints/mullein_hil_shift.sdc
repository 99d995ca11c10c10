# ==============================================================================
# mullein_hil_shift.sdc
# Scan shift at 25 MHz on both clocks
# ==============================================================================

# A flow that reads a copy of this file sets CONSTRAINTS_DIR to this folder.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [info script]]
}

# ---------------------------------------------------------------- clocks
# The tester drives clk and aclk in phase at the shift rate.
set clk_period  40.0
set aclk_period 40.0
source [file join $constraints_dir mullein_hil_clocks.sdc]

# ---------------------------------------------------------------- test inputs
# Test mode on: every internal reset follows its pin, the clamps pass and the
# solver clock gate is open, so no shift clears or blocks a chain.
set_case_analysis 1 [get_ports test_mode]

# Scan enable on: every scan flop loads from its chain predecessor.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- ports
set hub_delay  [expr {0.50 * $clk_period}]
set ring_delay [expr {0.50 * $clk_period}]
set axi_delay  [expr {0.50 * $aclk_period}]
set scan_share 0.50
source [file join $constraints_dir mullein_hil_ports.sdc]
