# ==============================================================================
# mullein_hil_flow.sdc
# Layout constraints: functional budgets, test inputs free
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

# ---------------------------------------------------------------- ports
set hub_share  0.65
set ring_share 0.45
set axi_share  0.50
set scan_share 0.50
source [file join $constraints_dir mullein_hil_ports.sdc]

# ---------------------------------------------------------------- test inputs
# test_mode and scan_en are left free and timed like scan ports, so that repair
# sees the shift and bypass paths and buffers the scan enable. The sign-off
# modes hold both by case analysis instead.
set test_inputs [get_ports {test_mode scan_en}]
set test_delay  [expr {$scan_share * $clk_period}]

set_input_delay {*}$core_clock -max $test_delay $test_inputs
set_input_delay {*}$core_clock -min 0           $test_inputs
