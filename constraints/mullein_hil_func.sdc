# ==============================================================================
# mullein_hil_func.sdc
# Functional mode at 115 MHz
# ==============================================================================

# A flow that reads a copy of this file sets CONSTRAINTS_DIR to this folder.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [info script]]
}

# ---------------------------------------------------------------- clocks
set clk_period  8.695
set aclk_period [expr {2 * $clk_period}]
source [file join $constraints_dir mullein_hil_clocks.sdc]

# ---------------------------------------------------------------- test inputs
# Test mode off: resets come from their synchronizers, the clamps follow iso_en
# and the solver clock gate follows solver_clk_en.
set_case_analysis 0 [get_ports test_mode]

# Scan enable off: every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- ports
set hub_share  0.65
set ring_share 0.45
set axi_share  0.50
set scan_share 0.50
source [file join $constraints_dir mullein_hil_ports.sdc]
