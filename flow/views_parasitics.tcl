# ------------------------------------------------------------------------------
# views_parasitics.tcl : extracted parasitics of the final tile per corner
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# ------------------------------------------------------------------ extraction
# Cut resistances are set as sign-off sets them, so that the nominal file
# does not follow later edits of the technology LEF.

set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ------------------------------------------------------------------ corners
# The kit's rules hold one nominal model. Ground and coupling capacitance
# are scaled by 1.12 at the slow corner and 0.88 at the fast one, and
# resistance is kept. Each adjust_rc scales the extracted values, not the
# result of the one before.

set views $::env(VIEW_DIR)
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $views/mullein_hil_$corner.spef
}
