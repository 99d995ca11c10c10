# ==============================================================================
# mullein_hil_mode_solver_off.sdc
# Solver supply off, clamps closed, solver clock stopped, at the caller's grade
# ==============================================================================

# Read from a grade's mode file, which sets constraints_dir and grade.
if {![info exists grade] || ![info exists constraints_dir]} {
    error "mullein_hil_mode_solver_off.sdc: read it from a grade's mode file, which sets grade and constraints_dir"
}

# ---------------------------------------------------------------- clocks
source [file join $constraints_dir mullein_hil_grade_$grade.sdc]
source [file join $constraints_dir mullein_hil_clocks.sdc]

# ---------------------------------------------------------------- test inputs
# Test mode off: resets come from their synchronizers, the clamps follow iso_en
# and the solver clock gate follows solver_clk_en.
set_case_analysis 0 [get_ports test_mode]

# Scan enable off: every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- solver off
# Clamps closed: iso_en is set before VDD_SW opens, so every clamp input B
# (the inverted enable) is 0 and every bit leaving the solver reads 0.
set_case_analysis 0 [get_pins {u_iso.g_bit[*].u_clamp/B}]

# Solver clock stopped: solver_clk_en is cleared before VDD_SW opens and the
# test enable is 0, so the gate holds the solver clock low.
set_case_analysis 0 [get_pins {u_clk_sw.u_icg/GATE}]

# ---------------------------------------------------------------- trace read path
source [file join $constraints_dir mullein_hil_trace.sdc]

# ---------------------------------------------------------------- ports
set scan_share 0.50
source [file join $constraints_dir mullein_hil_ports.sdc]
