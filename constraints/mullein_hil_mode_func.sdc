# ==============================================================================
# mullein_hil_mode_func.sdc
# Functional mode, at the grade that the caller sets
# ==============================================================================

# Read from a grade's mode file, which sets constraints_dir and grade.
if {![info exists grade] || ![info exists constraints_dir]} {
    error "mullein_hil_mode_func.sdc: read it from a grade's mode file, which sets grade and constraints_dir"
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

# ---------------------------------------------------------------- trace read path
source [file join $constraints_dir mullein_hil_trace.sdc]

# ---------------------------------------------------------------- ports
set scan_share 0.50
source [file join $constraints_dir mullein_hil_ports.sdc]
