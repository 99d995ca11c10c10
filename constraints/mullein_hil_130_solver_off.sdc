# ==============================================================================
# mullein_hil_130_solver_off.sdc
# Solver supply off at 130 MHz
# ==============================================================================

# A flow that reads a copy of this file sets CONSTRAINTS_DIR to this folder.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [info script]]
}

set grade 130
source [file join $constraints_dir mullein_hil_mode_solver_off.sdc]
