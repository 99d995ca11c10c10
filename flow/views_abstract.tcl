# ------------------------------------------------------------------------------
# views_abstract.tcl : LEF abstract of the final tile
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mullein_hil.lef
