# ==============================================================================
# mullein_hil_flow.sdc
# Layout constraints: functional budgets at 130 MHz, test inputs free
# ==============================================================================

# A flow that reads a copy of this file sets CONSTRAINTS_DIR to this folder.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [info script]]
}

# ---------------------------------------------------------------- clocks
# The layout is built for the 130 MHz grade and signed off at both grades.
source [file join $constraints_dir mullein_hil_grade_130.sdc]
source [file join $constraints_dir mullein_hil_clocks.sdc]

# ---------------------------------------------------------------- ports
set scan_share 0.50
source [file join $constraints_dir mullein_hil_ports.sdc]

# ---------------------------------------------------------------- trace read path
source [file join $constraints_dir mullein_hil_trace.sdc]

# ---------------------------------------------------------------- test inputs
# test_mode and scan_en are left free and timed like scan ports, so that repair
# sees the shift and bypass paths and buffers the scan enable. The sign-off
# modes hold both by case analysis instead.
set test_inputs [get_ports {test_mode scan_en}]
set test_delay  [expr {$scan_share * $clk_period}]

set_input_delay {*}$core_clock -max $test_delay $test_inputs
set_input_delay {*}$core_clock -min 0           $test_inputs

# ---------------------------------------------------------------- test mode
# False path from test_mode. It is a static pin that every sign-off mode holds
# by case analysis, so its own edges are never timed there. At 130 MHz its
# paths through the reset bypass to the asynchronous resets and through the
# clamp enables to the scan outputs miss half a period, and would otherwise
# steer repair and hide the register paths in the flow's WNS. The reset pins'
# paths through the bypass stay timed.
set_false_path -from [get_ports test_mode]
